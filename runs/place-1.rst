First placement
===============

``make place`` on commit 0bdb1d4, eight threads. The full design (twelve
history banks, four coefficient banks, four lanes, 41,606 cells after scan
replacement and repair) was placed in the 4,220 x 1,274 um core at 52.0%
utilization. The floorplan check passed every item. Scan chains are not
stitched yet, which the check reports as a note.

::

    slow worst slack 0.024 ns, tns 0.000 ns
    fast worst hold slack -0.241 ns (before the clock tree)
    cells        41606, 740654 um2
    utilization  52.0 %

The worst setup path runs from a history bank's output to its own read
register::

    u_hist[11].u_bank.u_sram/A_DOUT[14]      7.693   7.693 ^
    wire9120/X (sg13g2_buf_4) ... wire9115/X  (six buffers, 1.6 ns)
    u_hist[11].u_bank.data_q[14]_reg/D        9.319
    slack                                      0.024

Diagnosis. The read registers were meant to stand along each bank's pin
edge, but the placer pulled them towards the operand store at the centre of
the spine, so the 7.69 ns clock-to-output is followed by 1.6 ns of wire. The
path meets timing only because the repair buffered it. Before the clock tree
adds skew this leaves no margin.

Fix for the next run. Each bank's read register is to be held beside the
bank's pins by a placement region, so that the wire is moved to the register
to operand-store path, which has a whole period. The hold misses at the fast
corner (-0.241 ns) are the SRAM inputs' hold time against ideal clocks and
are repaired after the clock tree, with both corners loaded.

The layout picture is runs/place-1.png, and the report excerpt
runs/place_timing.txt.
