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

Release 1.1 is commit `6e13534`. From a fresh clone of it, one
`make signoff SIGNOFF_RELEASE=--release` rebuilt A0 and B0, slice and top, to
GDS and hand-off views in 9 minutes, ran the sign-off command whole with the
release bars on each of the four levels, and ended SIGNOFF PASS at every level
with all 11 own checks passing, the pin comparison and the timing models
against the layouts among them (2 h 21 min, *Release 1.1*). The figures below
come from that run and from the whole runs and own checks on the same layouts
(*Runs*, Five faults of the top) unless a row names another.

Release 1.1 differs from release 1.0 (commit `8352141`, *Release 1.0*) by the
top's RTL and constraints, changed for five faults (*Runs*, Five faults of the
top): the walk queue's full state, the per-sector copy of the base register,
the register acknowledge across a core reset, the core ports' closing at a
reset, and chain 31's shift constraints. Each has a testbench case or a check
that failed before its mend. The slices are unchanged. Both tops were laid out
again from the changed RTL with the flow of commit `c8b82ec`. The flow itself
reads +8.5 ps (A0) and -1.5 ps (B0) of setup after its ECO stage, and +10.3 ps
and +9.9 ps of hold; B0's negative reading stands in `signoff/pending`. No ECO
script or patch outside the flow exists for release 1.0's layouts, so none is
kept for them.

The RTL was frozen at commit `e44ce77`, with the A0 outline of 725.76 x
241.92 um, and changed after it at `aa807ae` for two reports and for the five
faults above (*Specification*, RTL freeze). B0 gives up the north 12% of A0's
height: its band did not route with the A0 slices, so B0 stands on four slices of a lower outline of their
own, 151.632 x 93.960 um (*Specification*, B0 outline). Both revisions are
built by make from the same RTL, constraints and layout scripts, and rebuild to
the same databases (top ECO DEF MD5 `e136f1d5` for A0 and `d0c8006f` for B0,
slice `17843f20` and `1e0f3133`).

Open: the flow's own setup reading on B0's top (-1.5 ps, listed in
`signoff/pending`; sign-off's slack check and the flat timing check pass the
same path); the top's clock targets of the specification (mean insertion, the
fullest 40 ps window on B0, the slices' arrival and the hold buffers) are missed
at both revisions and stand in `signoff/pending` with their cause; the B0 slice
is over the utilization that the specification sets; five control mutants of
the slice survive the design file's bench, which may not reach inside the
design (*Coverage*, Surviving control mutants of the release run), and two of
the top (20 and 30, *Release 1.1*) have no catching test either; three
weaknesses found by reading the RTL and the bench have no failing test yet
(*Runs*, Five faults of the top, Weaknesses found and not mended); the last CI
run took 5,589 s (93 min) against the aim of 30 minutes.

## Targets and results

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS, release bars | PASS, 28 checks: +77.6 ps setup at SS, +10.1 ps hold at FF | PASS, 28 checks: +96.0 ps setup at SS, +10.1 ps hold at FF | release run (*Release 1.1*) |
| Sign-off, top | SIGNOFF PASS, release bars | PASS, 30 checks: +1.6 ps setup at SS, +10.2 ps hold at FF, clock slew 55.3 ps at TT, port registers within 28.2 ps | PASS, 30 checks: +9.6 ps setup at SS, +9.9 ps hold at FF, clock slew 53.6 ps at TT, port registers within 31.6 ps | release run (*Release 1.1*) |
| Clock, block read flat | slack >= 0 at SS and FF, both modes | met: +1.3 ps setup at SS, +10.3 ps hold at FF | met: +4.3 ps setup at SS, +9.9 ps hold at FF | `make flat-timing`, `make flat-timing-b0` on the layouts of `c8b82ec` (*Five faults of the top*) |
| Outline | A0 725.76 x 241.92 um; B0 A0's width, height <= 212.8896 um, area <= 154,506.76 um2 | 725.76 x 241.92 um | 725.760 x 212.889 um (154,506.3 um2) | sign-off's goals check; `make pin-comparison` |
| Pins | B0 keeps A0's west, east and south pins; north pins only along the edge | | 989 pins, the 85 north pins moved along the edge by at most 6.3 um, no other moved | `make pin-comparison` on the layouts of `c8b82ec` (*Pin comparison*) |
| Slice utilization | A0 60%, B0 at most 66%, at the floorplan | 60% (62.6% placed, 66.7% routed) | 65.4% (68.3% placed, 73.3% routed) | whole sign-off runs of the slices |
| Top clock tree | 500 ps insertion, 95% of registers in 40 ps, slice pins within 15 ps, clock slew at most 60 ps at TT, hold buffers under 3,000 (*Specification*, Clock tree) | 571.7 ps mean at SS, 96.2% in 40 ps, slice pins within 11.8 ps (one slice's registers, read flat, up to 15.7 ps after the top's mean), 55.8 ps at TT, 3,553 hold buffers; insertion, slice registers and hold buffers not met | 561.8 ps, 88.1% (98.6% at TT), 11.7 ps (two slices' registers up to 20.5 ps after the mean), 54.8 ps, 3,171 hold buffers; insertion, window, slice registers and hold buffers not met | `make clock-report`, `make clock-report-b0` on the layouts of `c8b82ec` (*Five faults of the top*; *Top clock trunk*) |
| Stream bandwidth | >= 16.0 GB/s | 37.2 GB/s | 37.2 GB/s (same RTL) | testbench run `workload` |
| Stream at the link's rate, 1.5 us reads interleaved among the 8 oldest | 16 GB/s link held | 16.00 GB/s | same RTL | testbench run `latency`, `+interleave_reads=8` (*Specification*, Tags and reorder buffer) |
| Directory operations a cycle, one slice | 2.0 | 2.000 | same RTL | testbench run `dirrate` |
| Directory result latency | <= 8 cycles | 6 edges without conflict, 8 at most (16,605 results at 6, 252 later, seed 1) | same RTL | front-end unit testbench, `tests/unit/run_front.sh` |
| Tracker entries a slice | 48 to 144 | 144 (44,649 cells a slice) | same netlist | *Runs*, synthesis |
| Channels between slices | <= 12 um | 11.66 um | 11.66 um | `make layout`, `make layout-b0` |
| SLVT share of cells | <= 35% (aim 10%) | slice 0.3%, top's own 12.2% (over the aim), block 2.7% | slice 0.6%, top's own 13.5% (over the aim), block 3.2% | `make layout`, `make layout-b0` on the layouts of `c8b82ec` |
| Idle power | <= 15% of full load | 8.37% from each of seeds 1 to 4 | 8.39% to 8.40% from seeds 1 to 4 | `make idle-power`, `make idle-power-b0` on the layouts of `c8b82ec` (*Idle power against full load*) |
| Static IR drop | 3% per rail: 1.0% slice, 2.0% top | top 1.85% (VSS), slice 0.28%, 2.13% in all | top 1.79% (VDD), slice 0.28%, 2.07% in all | release run (*Release 1.1*) |
| Line and branch coverage | >= 90% | 100% and 100% at both levels | 100% and 100% at both levels | release run (*Release 1.1*) |
| Mutants caught, slice | 85% all, 70% control | 100% all, 75% control | 100% all, 75% control | release run (*Release 1.1*), design file's bench alone |
| Mutants caught, top | 85% all, 70% control | 93.3% all, 95% control | 93.3% all, 95% control | release run (*Release 1.1*), design file's bench alone |
| Timing models against the layout | within 5 ps on 25 ports | 0.80 ps at most | 0.67 ps at most | `make model-ports` on the layouts of `c8b82ec` (*Timing models of the top against its layout*) |

Figures that rest on the SRAMs' typical-only timing views or on the slice's
views are estimates. What fails or is not yet measured stands in
`signoff/pending`.

## Building

The flow runs from the repository with the installed tools; `tools/README.rst`
names them, their versions and the step each one runs. The project also needs
the installed sign-off command `signoff`, whose verdict is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command, its steps run side by side as make jobs: lock, design, bench, mutants and coverage through `signoff` at both levels, the flow at full size at both levels of A0 and B0 through the ECO stage and GDS, the early sign-off run on each placed A0 level, the floorplan and scan check, the own checks (scan shift, four-state reset, layout) with their deliberate faults, the flat timing check's fault, equivalence of each A0 level's last netlist and of B0's top, the pin comparison with its bad cases, and the timing models against the layouts with theirs |
| `make signoff` | All four levels (A0's slice and top, B0's slice and top) rebuilt to GDS and hand-off views, a whole run of `signoff` on each level (the two revisions side by side, each top after its slice; `SIGNOFF_RELEASE=--release` applies the release bars, `SIGNOFF_RECORD=--record` renews `runs/signoff.csv`), with the own checks of both revisions, the pin comparison and the timing models against the layouts beside the runs; layouts built two at a time on `NUM_THREADS` (4) threads, each run on `SIGNOFF_THREADS` (6) cores, the own checks on `SIGNOFF_CHECK_THREADS` (3); outside CI |
| `make handoff` | Each level's GDS, abstract, timing models per corner, netlist, SPEF and stand-alone constraints per mode, for A0 and B0, in `build/handoff/` (*Integration notes*, Hand-off views) |
| `make flat-timing`, `make idle-power` | The block read flat across the hierarchy at every corner and mode, and the idle-power ratio on the final netlists |
| `make final-hwc_slice_b0 views-hwc_slice_b0`, `make final-hwc_b0 views-hwc_b0` | The B0 slice into `build/hwc_slice_b0`, and B0 (the top with the north strip given up) on it into `build/hwc_b0`, each to GDS and views |
| `make pin-comparison`, `make test-pin-comparison` | B0's pins against A0's, by abstract and by placed design, and its bad cases |
| `make model-ports`, `make test-model-ports` | Each revision's timing model of the top against its routed layout on 25 ports at SS, TT and FF, and its bad cases |
| `make own-checks-b0`, `make scan-b0`, `make flat-timing-b0` | The own checks of the layout (scan shift, layout, flat timing, idle power, clock report) on B0's two levels, results in `build/own_checks_b0`; `make test-own-checks-b0` runs their bad inputs on B0 |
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
- `runs/release.rst`, `runs/release_1_1.rst`: the release runs, with every verdict line
