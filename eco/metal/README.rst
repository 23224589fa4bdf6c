Metal-only inhibit change
=========================

These scripts make the inhibit revision as a metal-only change on the base's
spare cells: the cells of the change are mapped onto free spares, new
registers onto spare flip-flops of their own clock gates, and the change is
routed on Metal1 to Metal4 in a session that reads every other net back with
fixed wires. They are not part of the build. They run at commit 04e7935,
where they stood as flow/eco_inhibit.tcl, flow/eco_spares.tcl,
flow/eco_route.tcl, scripts/clock_wires.py and tests/cases/clock_wires_move.py,
with ``eco/base.sha256`` holding the digests of the base they were made for,
and with the inhibit patch of that commit (three new flip-flops).

On that base the change added, moved and removed no cell and kept every
clock wire, and it was proved equivalent to the changed RTL, but sign-off's
``[frozen]`` layers failed on 23 sample-bit nets that lost their Metal5 and
Via4 shapes, and the route left shorts over spare output pins
(runs/eco-metal-1.rst).
