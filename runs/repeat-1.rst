Repeat-1: does the global-route stage repeat on this machine?
=============================================================

A clean rebuild of release 1.1 on another machine of 15 cores, with the
thread count pinned at 8, agreed with the release up to the clock tree and
parted in the global-route stage's repair: -1.080 ns and a TNS of -7.080 ns
after it, against -1.083 and -7.102 ns here, and the release's figures
moved by up to 3% from there on. Run repeat-1 tried to make the stage part
here in the same way.

Every run started from release 1.1's clock-tree database (md5
6323070bb875604e47caec5f47cba49a) and ran ``flow/route_global.tcl`` with
the Makefile's environment. Four earlier builds on this machine (release
1.1's own, its rebuild and two trials) had given the same database after
the stage, md5 3aed59c4181f4db21a4e3c24299c4df8.

.. list-table::
   :header-rows: 1

   * - perturbation
     - how
     - database after the stage
   * - none (8 of 15 cores)
     - ``taskset -c 7-14``
     - same
   * - no address randomization
     - ``setarch -R``
     - same
   * - threads on 2 cores, and on 1 core with one OpenMP thread
     - ``taskset -c 7,8``; ``taskset -c 7`` with ``OMP_NUM_THREADS=1``
     - same
   * - the maths library without its FMA and AVX2 code paths
     - ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F`` (shown to
       change the last bits of exp, pow and sin on 2 M inputs)
     - same
   * - another allocator; one malloc arena
     - jemalloc by ``LD_PRELOAD``; ``glibc.malloc.arena_max=1``
     - same
   * - the timer on one thread
     - ``sta::set_thread_count 1`` after loading
     - same

Every log equals release 1.1's line for line but for the router's run
time. OpenROAD's own code here uses no CPU-dependent instructions
(build-id 4233730646a2e01beeb67fdefa7e0f105b042c8d); of its libraries only
the maths functions choose code by CPU, and the run without their FMA and
AVX2 paths repeated. So thread scheduling, heap addresses, OpenMP and STA
threading and those maths paths do not move the stage here. What remains is
outside this machine: another OpenROAD build with the same version string
(the stage stamps record only ``openroad -version``), another maths library
(here md5 e98dfddb58917f59af863c61c106b1e9), a CPU with paths that this one
lacks (FMA4), or a clock-tree database that matched in figures but not in
bits. None of these could be tried here.

The build is therefore not shown to repeat across machines. A metal-only
change is worth something only on the base whose masks were made, so the
change now checks the base's final DEF and GDS against the digests in
``eco/base.sha256`` and stops on a mismatch (``make base_digest`` writes
them from a build). The GDS is written without timestamps, so that the same
layout gives the same digest.
