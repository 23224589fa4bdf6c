First global and detailed route
===============================

The global route was run on the repaired clock tree database of cts-1,
eight threads, on Metal2 to Metal5 for signals and clocks. The layer
adjustments were 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5. The stage took 93 s, 59 s of it in the router.

The first pass left overflow, which seven extra iterations removed::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          273031         83277           30.50%             0 /  0 /  0
    Metal3          519456        170252           32.78%             0 /  0 /  0
    Metal4          695542         69197            9.95%             0 /  0 /  0
    Metal5          861878        132075           15.32%             0 /  0 /  0
    Total          2349907        454801           19.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4178016 um
    [INFO GRT-0014] Routed nets: 46878

Timing on the global routes' parasitics, against the clock tree stage:

.. list-table::
   :header-rows: 1

   * - point
     - WNS slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
     - hold slow (ns)
   * - tree repaired (cts-1)
     - +0.009
     - 0
     - +0.035
     - +0.044
   * - global route
     - -1.084
     - -46.561
     - -0.234
     - -0.399

The worst setup paths are the lanes' multiplier products. The path from
``u_lane[2].u_mac.digits_q_q[2]_reg`` to ``product_qa_q[27]_reg`` has
10.4 ns of logic, and its capture clock arrives 0.39 ns before its launch
clock (0.32 ns of that returned as reconvergence pessimism)::

    4.018   clock network delay (propagated)
   14.384   data arrival time
    3.628   clock network delay (propagated)
   -1.084   slack (VIOLATED)

The hold misses are on the sample inputs (``smp_data[24]`` to
``u_writer.smp_data_q[24]_reg``, -0.225 ns), whose budget counts from the
mean clock arrival, and on operand-store to solver paths (-0.234 ns).
Eleven SRAM read-data pins exceed their 0.06 pF load limit by up to
0.02 pF.

Detailed route
--------------

Fill cells without decap were placed first (189,001 instances), and the
router then ran on the global routes in 24 minutes, extraction included.
It reached no violations after seven iterations::

    [INFO DRT-0199]   Number of violations = 12298.
    [INFO DRT-0199]   Number of violations = 2140.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 173 net violations.
    [INFO ANT-0001] Found 206 pin violations.

The shift simulation passed every chain on the routed database.

Timing on the parasitics extracted with the platform's rules (one set of
rules for both corners):

.. list-table::
   :header-rows: 1

   * - point
     - WNS slow (ns)
     - TNS slow (ns)
     - hold fast (ns)
     - hold slow (ns)
   * - detailed route, extracted
     - +0.821
     - 0
     - -0.523
     - -1.211

With extracted wires the clk_core latency at the writer registers is 1.1 ns at the fast
corner, but the history banks' A_CLK still arrives 0.4 ns after the
registers that write them. The worst hold miss is the write data into
``u_hist[2].u_bank.u_sram`` (A_DIN, -0.523 ns), against the SRAM's hold
time of 0.33 ns. The worst setup path is now the SRAM read into
``u_hist[0].u_bank.data_q[0]_reg`` (+0.821 ns).

Diagnosis
---------

Routing capacity is ample, so the limits are timing. Setup fell by 1.1 ns
from the tree stage to global route, beyond the 0.6 ns usual for this
kit, because the MAC product path had no margin and the clock skew across
the lanes is large (cts-1). It recovered once the detailed routes were
extracted. Hold at the SRAM inputs and at the sample inputs follows from
the spread of the clk_core latency and is not repaired after routing in
this run. The next run should shorten the tree (cts-1), repair setup and
hold at global route with both corners loaded, and repeat the antenna
repair (173 nets, mostly through Via1) before the detailed route. The SRAM
read-data loads need a buffer next to each pin.
