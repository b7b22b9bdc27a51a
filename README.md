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

The design is **not signed off**. Both levels are routed with no router
violation and streamed to GDS, and each has had one whole run of the sign-off
command (`runs/signoff_hwc_slice.rst`, `runs/signoff_hwc.rst`). What failed
there stands in `signoff/pending` with its figure and cause. The RTL is not
frozen yet.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, slice | 833 ps, slack >= 0 at SS and FF | met: sign-off's slack check passes at every corner and mode (flow reading after the ECO stage +67.6 ps setup, +9.7 ps hold) | first whole sign-off run of hwc_slice |
| Clock, top | 833 ps, slack >= 0 at SS and FF | -5.2 ps setup (9 endpoints), -6.1 ps hold at FF (2 endpoints) | first whole sign-off run of hwc (stopped before its end) |
| Stream bandwidth | >= 16.0 GB/s | 37.2 GB/s | testbench run `workload` |
| Directory operations a cycle, one slice | 2.0 | 2.000 | testbench run `dirrate` |
| Directory result latency | <= 8 cycles | 6 edges without conflict, 8 at most (16,605 results at 6, 252 later, seed 1) | front-end unit testbench, `tests/unit/run_front.sh` |
| Tracker entries a slice | 48 to 144 | 144 (44,813 cells a slice) | *Runs*: synthesis, 144, registered reset |
| Slice utilization | 60% at the floorplan | 60% at the floorplan, 62.6% placed, 66.6% after the tree | *Runs*: hwc_slice placement and clock tree rows |
| Channels between slices | <= 12 um | 11.66 um | `make layout` on the routed top |
| SLVT share of cells | <= 35% (aim 10%) | slice 0.3%, top's own 10.3%, block 2.5% | `make layout` on the latest databases |
| Idle power | <= 15% of full load | not measured yet: the idle run against the workload run on the routed netlists has no script yet | |
| Static IR drop | 1.0% slice, 2.0% top | slice passes sign-off's ir check at its 1.0% limit; top not yet read | whole sign-off runs |
| Mutants caught, top | 85% all, 70% control | 93% (28 of 30) all, 95% (19 of 20) control | CI clone of 83a97f3, *CI run time* |
| Mutants caught, slice | 85% all, 70% control | 100% (30 of 30) all, 70% (14 of 20) control | CI clone of 83a97f3, *CI run time* |

Figures that rest on the SRAMs' typical-only timing views or on the slice's
placed-stage abstract are estimates.

## Building

The flow runs from the repository with the installed tools; `tools/README.rst`
names them, their versions and the step each one runs. The project also needs
the installed sign-off command `signoff`, whose verdict is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants through `signoff` at both levels, the flow at full size at both levels, the early sign-off run on each placed level, the floorplan and scan check, the own checks (scan shift, four-state reset, layout) with their deliberate faults, and equivalence of each level's last netlist |
| `make place`, `make clock`, `make route` | The flow of both levels up to placement, the clock tree or detailed routing |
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
