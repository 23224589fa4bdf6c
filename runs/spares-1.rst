Spares-1: spare cells in the base (placement stage)
===================================================

Run spares-1 is the placement stage of the first base with spare cells
(flow of commit 600a27e, build folder of the main checkout), and the trials
that set the grid before it. Each trial ran the placement stage alone on
release 1.1's global placement, which the flow reproduces bit for bit.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - generic clusters
     - slack after placement (ns)
     - reach (``scripts/spare_reach.py``)
   * - release 1.1, no spares
     -
     - 0
     - +0.013
     - fails: no generic cluster
   * - spare1
     - 201 x 198 um, 3 rows
     - 66
     - +0.006
     - 640 of 5,876 registers beyond 150 um, worst 198 um
   * - spare2
     - 201 x 150 um, 4 rows
     - 91
     - -0.260 (lane 2 multiplier)
     - not run
   * - spare3
     - as spare2, each cluster at the emptiest spot within a quarter pitch
     - 91
     - +0.006
     - 774 beyond 150 um, worst 314 um
   * - spare4
     - 176 x 161 um, staggered rows, shifts of 10 and 5 um
     - 99
     - -0.034
     - 1 beyond 150 um (156 um, the east end of the north bank band)
   * - spares-1
     - as spare4, odd rows with a cluster at each end of the core
     - 101
     - -0.001
     - **every register within 150 um, worst 144 um**

Spare3's failure came from a fault of the script, not of the grid: each
cluster took the previous cluster's y as its own starting point, so that the
rows drifted together (``g080`` and ``g081`` both at y = 494 um). Without
staggering, a point midway between four clusters is half of each pitch away
by a Manhattan route, 175 um for a grid of 200 by 150 um; staggered rows 161
um apart at 176 um bring that to 125 um. Spare2's loss at the lane 2
multiplier, set against spare1's +0.006 ns, led to placing each cluster on
the emptiest spot near its grid point, so that legalization moves fewer of
the global placement's cells.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - spares-1
   * - design's own cells after placement
     - 41,748, 751,408 um2
     - 41,784, 751,602 um2
   * - spare cells
     -
     - 2,205, 26,467 um2 (449 of them ``tielo``)
   * - utilization, own cells (target 52%)
     - 52.2%
     - 52.2%
   * - utilization with spares
     -
     - 52.7%
   * - setup slack after placement, slow
     - +0.013 ns
     - -0.001 ns
   * - worst distance from a register to a generic cluster
     -
     - 144 um (``u_operand.g_entry[0].sample_q[256]``)

The reach check, from ``make spare_reach``::

    clusters: 101 generic, 44 reserve, 2205 spare cells
    PASS  spare reach: 5876 registers within 150 um of a generic cluster, worst 144 um (u_operand.g_entry\[0\].sample_q\[256\]_reg)

and on the copy without the pocket clusters and grid column 10::

    spare_reach_drop: 120 spare cells of north south g10? dropped, 43885 components kept
    FAIL  spare reach: 214 of 5876 registers beyond 150 um, worst 358 um (u_result.res_bin\[0\]_reg)

Spares by unit (a cluster counts for the unit with the most registers
within its reach; the reserve is listed by cluster in the check's
spares_by_unit.txt):

::

    unit         clusters  inv_2  nand2_1  nor2_1  nor2b_1  buf_4  dlygate4sd3_1  sdfrbpq_1  antennanp  total
    u_solver     24        46     46       46      23       23     23             25         23         463
    u_writer     33        14     18       18      27       19     15             11         35         249
    u_lane[0]    25        18     22       22      21       21     13             9          21         244
    u_lane[1]    9         18     18       18      9        9      9              9          9          180
    u_lane[3]    9         18     18       18      9        9      9              9          9          180
    u_lane[2]    7         14     14       14      7        7      7              7          7          140
    u_magnitude  6         12     12       12      6        6      6              6          6          120
    u_hist[*]    15        30     30       30      15       15     15             15         15         300
    u_gate_seq   3         6      6        6       3        3      3              3          3          60
    u_ahb        4         8      8        8       4        4      4              4          4          80
    u_operand    4         8      8        8       4        4      4              4          4          80
    u_result     2         2      2        2       1        1      3              3          5          29
    none         4         8      8        8       4        4      4              4          4          80
    all          145       202    210      210     133      125    115            109        145        2205

Sign-off of this base (run route-9) failed one item: its two spare
flip-flops on ``clk_fabric`` had taken the reset synchronizer's own input as
their reset, and the crossings check counted them as first stages of a
synchronizer that feeds nothing. Commit 49f6a1f gives them the fabric reset
that the bus registers share.
