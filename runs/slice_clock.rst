Slice clock tree: root gate enable
==================================

After the clock tree the slice misses by 25.2 ps (TNS -50.6 ps), with hold met
(+6.2 ps with the 6 ps margin) at the slow corner. Two endpoints fail, both the
enable of the root clock gate ``u_gate_root.u_icg``, from ``rst_core_n`` and
the operation valids.

The root gate stands at the clock entry, so its clock arrives about 230 ps
before the flops' mean arrival, from which the port budget counts (500 ps
outside). The enable then has about 100 ps inside the slice. Tree skew was
247 ps between the root gate and the latest flop
(``build/hwc_slice/reports/5_clock.skew.rpt``).

Ways on: delay the root gate's clock by useful skew, or have the top send the
wake one cycle earlier. The second changes the RTL and the latency table, so
it is for the RTL's owners. Not run: fast-corner hold on the whole, routing.
