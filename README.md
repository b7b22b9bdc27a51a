# Catshark-HWC write coalescer

The block is the host-memory-buffer write coalescer of a DRAM-less PCIe SSD
controller. The controller stages host writes as 4 KiB sectors in a 32 MiB
region of host memory. The block tracks every staged sector in a slot
directory, and fetches the sectors back over an AXI4 read master in NAND
program-unit order, as a 256-bit stream to the NAND channel sequencers. It
is built on ASAP7 at 1.2 GHz as four copies of one hardened slice (level
`hwc_slice`: two directory banks on eight 128x64 register files, and the
in-flight tracker) in a top (level `hwc`: request distribution, unit table,
fetch scheduler, offset table, reorder tracker and a 32 KiB reorder buffer
on nine SRAMs, stream output and the register port).

![Top level after routing](runs/hwc.route.png)

The design is **not signed off**. The RTL was frozen at commit `e44ce77`,
with the A0 outline of 725.76 x 241.92 um (slices 151.632 x 102.600 um), and
changed after it at `aa807ae` for two reports (the specification lists both
under Floorplan, RTL freeze). The layout figures below come from commit
`dce01f8` unless a row names another, and from the records named in each row.
Both levels are routed with no router violation and meet timing in the flow.
The slice is signed off: its recorded whole run ends SIGNOFF PASS. The top
runs on a clock trunk of our own, with its SRAMs clocked ahead of their
registers (`runs/top_clock_trunk.rst`). Its recorded whole sign-off run, on
the layout of `10f499e`, passes 28 checks and fails the clock check on the
clock's slew at TT behind the small clock gates (`runs/signoff_hwc.rst`).
`dce01f8` fixes that in the flow (own clock report: 53.9 ps at TT); on its
layout the block read flat meets timing at SS and FF in both modes, but
sign-off has not read that layout yet.
B0 did not route in the lower outline with the A0 slices, so it stands on
four slices of a lower outline of their own (151.632 x 93.960 um). It routes
with no router violation and sign-off's timing check passes at both levels,
but B0 fails the electrical check on two pins and neither B0 level has a
whole sign-off run (`runs/b0_outline.rst`). What fails or is not yet
measured stands in `signoff/pending` and in the table below.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, slice | 833 ps, slack >= 0 at SS and FF | met: +77.6 ps setup at SS, +10.1 ps hold at FF | recorded whole sign-off run of hwc_slice (SIGNOFF PASS, 27 passed), `runs/signoff_hwc_slice.rst` |
| Clock, top | 833 ps, slack >= 0 at SS and FF | met on `10f499e`: sign-off's slack check (42 of 42 items) +14.1 ps setup, +5.9 ps hold, electrical check passes; on `dce01f8` the flow ends at +9.3 ps setup and +8.3 ps hold, not yet read by sign-off | recorded whole run (`runs/signoff_hwc.rst`), flow of `dce01f8` |
| Clock, block read flat | slack >= 0 | met at SS and FF in both modes: +9.4 ps setup at SS, +3.9 ps hold at FF | `make flat-timing` on `dce01f8`, `runs/flat_timing.rst` |
| Top clock tree | 500 ps insertion, 95% of registers in 40 ps, slice pins within 15 ps, clock slew at most 60 ps at TT, hold buffers under 3,000 (specification, Clock tree) | 577 ps mean at SS, 95.9% in 40 ps, slice pins within 15.4 ps, worst clock slew 53.9 ps at TT, 2,568 hold buffers (12,612 on the first tree); 13 to 22 cells from the pin; insertion and slice pins not met | `make clock-report` on `dce01f8`, `runs/top_clock_trunk.rst` |
| Stream bandwidth | >= 16.0 GB/s | 37.2 GB/s | testbench run `workload` |
| Stream at the link's rate, 1.5 us reads | 16 GB/s link held | 16.00 GB/s; 64 tags cover up to 2.048 us | testbench run `latency` |
| Directory operations a cycle, one slice | 2.0 | 2.000 | testbench run `dirrate` |
| Directory result latency | <= 8 cycles | 6 edges without conflict, 8 at most (16,605 results at 6, 252 later, seed 1) | front-end unit testbench, `tests/unit/run_front.sh` |
| Tracker entries a slice | 48 to 144 | 144 (44,649 cells a slice) | *Runs*: synthesis |
| Slice utilization | 60% at the floorplan | 60% at the floorplan, 62.6% placed, 66.7% routed | second whole sign-off run of hwc_slice |
| B0 outline | A0 width, height <= 212.8896 um, area <= 154,506.76 um2, A0's west, east and south pins | 725.760 x 212.889 um (154,506.3 um2), pin comparison passes; on the clock scripts of `10f499e` the flow ends the ECO stage at +13.3 ps setup, +8.5 ps hold, no router violation; sign-off's slack check +14.7 ps setup, +7.2 ps hold; electrical fails on two pins 5.1 ps over the slew limit; no whole sign-off run | `make final-hwc_b0`, `signoff run --only slack,electrical`, *Runs*: B0 outline |
| B0 slice utilization | <= 66% at the floorplan | 65.4% (65.9% with taps), 68.3% placed; flow after the ECO stage +84.3 ps setup, +10.2 ps hold; sign-off's timing check +96.0 ps setup, +10.1 ps hold | `make final-hwc_slice_b0`, `signoff run --only slack`, *Runs*: B0 outline |
| B0, own checks of the layout | as for A0 | scan shift passes (6 and 32 chains); layout passes with warnings (B0 slice 72.9% at global route, B0's own cells 14.2% SLVT); read flat, met at SS and FF in both modes (+9.8 ps setup at SS, +9.2 ps hold at FF); idle power 8.13% to 8.14% from seeds 1 to 4; clock slew at TT 72.6 ps with 11 pins over 60 ps and 3,125 hold buffers, not met | the parts of `make own-checks-b0` on B0's build of 17:31 on 2026-12-21 (`e0304aeb784d`), `runs/b0_own_checks.rst` |
| Channels between slices | <= 12 um | 11.66 um | `make layout` on the routed top |
| SLVT share of cells | <= 35% (aim 10%) | slice 0.3%, top's own 10.8% (over the aim), block 2.4% | `make layout` on the databases of `10f499e` |
| Idle power | <= 15% of full load | 8.74% from each of seeds 1 to 4: 2.92 mW idle against 33.40 mW in the workload window, standard cells of the whole block, SRAMs left out (8.70% on `10f499e`) | `make idle-power` on `dce01f8`, `runs/idle_power.rst` |
| Static IR drop | 1.0% slice, 2.0% top | slice 0.28%, top 1.54% (VSS; VDD 1.42%), 1.82% in all against 3% | recorded whole runs of both levels (top on `10f499e`), `runs/signoff_hwc.rst` |
| Line and branch coverage | >= 90% | slice 100% and 100%; top 100% and 100% (coverage check passes) | whole sign-off runs, `runs/coverage.rst` |
| Mutants caught, slice | 85% all, 70% control | 100% (30 of 30) all, 75% (15 of 20) control | recorded sign-off run of hwc_slice |
| Mutants caught, top | 85% all, 70% control | 93% (28 of 30) all, 95% (19 of 20) control | recorded whole run of hwc on `10f499e` |

Figures that rest on the SRAMs' typical-only timing views or on the slice's
views are estimates.

## Building

The flow runs from the repository with the installed tools; `tools/README.rst`
names them, their versions and the step each one runs. The project also needs
the installed sign-off command `signoff`, whose verdict is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command, its steps run side by side as make jobs: lock, design, bench, mutants and coverage through `signoff` at both levels, the flow at full size at both levels through the ECO stage and GDS, the early sign-off run on each placed level, the floorplan and scan check, the own checks (scan shift, four-state reset, layout) with their deliberate faults, the flat timing check's fault, and equivalence of each level's last netlist |
| `make signoff` | Both levels rebuilt to GDS and hand-off views, a whole run of `signoff` on each level, then the own checks (scan shift, layout, four-state reset, flat timing, idle power); outside CI |
| `make handoff` | Each level's GDS, abstract, timing models per corner, netlist, SPEF and constraints in `build/handoff/` |
| `make flat-timing`, `make idle-power` | The block read flat across the hierarchy at every corner and mode, and the idle-power ratio on the final netlists |
| `make final-hwc_slice_b0 views-hwc_slice_b0`, `make final-hwc_b0 views-hwc_b0` | The B0 slice into `build/hwc_slice_b0`, and B0 (the top with the north strip given up) on it into `build/hwc_b0`, each to GDS and views |
| `make pin-comparison` | B0's pins against A0's |
| `make own-checks-b0`, `make scan-b0`, `make flat-timing REV=b0` | The own checks of the layout (scan shift, layout, flat timing, idle power, clock report) on B0's two levels, results in `build/own_checks_b0`; `make test-own-checks-b0` runs their bad inputs on B0 (`runs/b0_own_checks.rst`) |
| `make clock-report` | Insertion, spread, depth and slew of the core clock at each level's routed database, per corner |
| `make place`, `make clock`, `make route`, `make final` | The flow of both levels up to placement, the clock tree, detailed routing or the GDS |
| `make model` | The Murphi models of the slot lifecycle and the bank pipeline (needs the Debian package rumur; outside CI) |
| `make -f tools/sim.mk bench-verilator` | Every testbench run in Verilator |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan, clocking, power table and derivations
- `doc/interface.rst`: ports, request and result words, registers and what happens where requests meet
- `doc/integration.rst`: integration notes for the chip team
- `doc/design_review.rst`: the review's failing cases and what covers them
- `doc/model_checking.rst`: the protocol models
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something
