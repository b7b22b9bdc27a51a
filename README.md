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

![Top level after placement](runs/hwc.place.png)

The design is **not signed off**. Both levels are placed and have clock
trees; routing, GDS and the whole sign-off runs have not been done yet.
What is open stands in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock, slice, slow corner | 833 ps, slack >= 0 | +60.8 ps setup, +6.4 ps hold after the clock tree (flow timing, not routed) | *Runs*: hwc_slice, clock tree, SRAM columns on the track grid |
| Clock, top, slow corner | 833 ps, slack >= 0 | -28.8 ps setup, -28.1 ps hold after the clock tree (flow timing, not routed) | *Runs*: hwc, clock tree, same RTL |
| Stream bandwidth | >= 16.0 GB/s | 37.2 GB/s | testbench run `workload` |
| Directory operations a cycle, one slice | 2.0 | 2.000 | testbench run `dirrate` |
| Directory result latency | <= 8 cycles | 6 edges without conflict, 8 at most (16,605 results at 6, 252 later, seed 1) | front-end unit testbench, `tests/unit/run_front.sh` |
| Tracker entries a slice | 48 to 144 | 144 (44,813 cells a slice) | *Runs*: synthesis, 144, registered reset |
| Slice utilization | 60% at the floorplan | 60% at the floorplan, 62.6% placed, 66.6% after the tree | *Runs*: hwc_slice rows above |
| Channels between slices | <= 12 um | 12.10 um (listed in `signoff/pending`) | `make layout` on the placed top |
| SLVT share of cells | <= 35% (aim 10%) | slice 0.3%, top's own 10.3%, block 2.5% | `make layout` on the latest databases |
| Idle power | <= 15% of full load | not measured yet (needs routed netlists) | |
| Static IR drop | 1.0% slice, 2.0% top | not measured yet | |
| Mutants caught | 85% all, 70% control | 93% (28 of 30) all, 90% (18 of 20) control | `signoff run signoff/hwc.toml --only mutants` |

Figures that rest on the SRAMs' typical-only timing views or on the slice's
placed-stage abstract are estimates.

## Building

The flow runs from the repository with the installed tools; `tools/README.rst`
names them, their versions and the step each one runs. The project also needs
the installed sign-off command `signoff`, whose verdict is the project's
sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench and lock through `signoff`, mutants, the flow at full size at both levels, the early sign-off run on each placed level and the floorplan and scan check |
| `make place`, `make clock` | The flow of both levels up to placement or the clock tree |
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
