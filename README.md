# Nonthra-TRC

Nonthra-TRC is a flow telemetry and congestion-root tracer for one four-port
tile of an HPC router, built in ASAP7 at 1.0 GHz. Each port slice
(`trc_slice`, hardened once and placed four times) counts every flit in a
four-row count-min sketch held in two-port regfiles, keeps the heaviest flows
in a heavy-hitter table, filters its VC status and samples one flit in N into
a 128-bit path record. The top (`trc_top`) finds congestion roots, logs their
changes, buffers the records in a 512-record FIFO and streams them to the
telemetry collector, and holds the time base and the register port. The tile
has about 112,000 cells and 19 SRAMs, and runs in a functional and a
staggered scan-shift mode.

![routed top of run trc_top-24 (release 2.0), 400 x 150 um, four port slices in a row on the south edge and the record and log SRAMs at the east end](runs/trc_top_final.png)

**Status: release 2.0, the tape-out base, is signed off: SIGNOFF PASS for
`trc_slice`, `trc_slice-shift`, `trc_top` and `trc_top-shift` in the
recorded runs, and `signoff run --release` passes on all four.** Sign-off and the
top ran at commit 5954e2b (runs trc_slice-19 and trc_top-24). The release
was not one `make signoff` from an empty build/ folder: in one fresh clone,
the slice's stages ran first at commits 8b4e801 and b0098de (the same build
inputs), then `make signoff NUM_CORES=12 SIGNOFF_JOBS=4 RECORD=1 RELEASE=1`
at 5954e2b, and the four-state script, whose expected `ID` was stale, was
corrected (37a9442) and run again on the same databases. Each step is in
`runs/releases.rst`. The source holds the `EXPORT_PEAK` register of release
1.1, an `ID` of 0x5452_4320 whose low byte is a revision number built from
eight fixed tie pairs, the slice reset through twelve reset registers, spare
cells at both levels, and the routed ECO at both levels. Release 1.1 stays
buildable from its commit da1c28d.

**Release 2.1 is not released yet.** It changes the top in metal alone, on
release 2.0's final database: a served `LOG_STATUS` read clears the log's
wrap flag, and `ID` reads 0x5452_4321. Nine spare cells of one group and one
revision tie are reconnected, 17 nets are routed again on M1 to M4 with
every other wire of 2.0 kept, and no cell is added, removed, moved or
resized. Its development run trc_top_log_wrap_clear-01, on release 2.0's
build, passes every check of both configurations of the change but the
record, which that run wrote (`runs/trc_top_log_wrap_clear-01.rst`). The
release run, one `make signoff RECORD=1 RELEASE=1 SLICE_CORES=7 TOP_CORES=12`
in a fresh clone with an empty build folder, which also confirms release 2.0
from one clean build, has not been made.

## Targets

Release 1.x: trc_slice-15 and trc_top-19 (release 1.0), the top's ECO of
release 1.1 in trc_top_export_peak-02. Release 2.0: trc_slice-19 and
trc_top-24, the release run. Setup and hold per corner are in
`runs/releases.rst`.

| target (specification) | release 1.x | release 2.0 |
| --- | --- | --- |
| 1.0 GHz at SS with 5% OCV and 3% setup uncertainty | slice +5.3 ps; top +30.9 ps (1.0), +26.4 ps (1.1) | slice +26.4 ps; top +41.7 ps; flat across both levels +5.7 ps |
| hold at SS and FF, both modes, 8 ps uncertainty | slice +3.9 ps (FF), shift +10.9 ps; top +10.0 ps (FF) in both modes | slice +14.4 ps (FF) in both modes; top +9.0 ps (FF) in both modes |
| slew at SS (320 ps) | slice pass; top 316.3 ps (1.0), 288.4 ps (1.1) | slice 271.8 ps; top: no pin over 280 ps in the ECO's last extraction |
| clock slew at TT (60 ps), port skew (50 ps) | slice 46.3, 44.2 ps; top 41.6, 41.6 ps | slice 56.2, 32.2 ps; top 34.1, 39.4 ps |
| power, functional and shift | slice 32.2 and 6.2 mW; top 139.5 and 28.1 mW | slice 32.5 and 6.3 mW; top 140.5 and 28.4 mW |
| static IR drop within the shares (slice 0.4%, top 2.0%) | slice 0.329%; top 1.827% (functional, worst rail) | slice 0.298%; top 1.840% (functional, worst rail) |
| cells (planned 24,000 and 16,000) | slice 24,266; top 10,243 own | slice 24,319; top 10,461 own |
| spare cells, apart from the function's | none | slice 24 groups (264 cells); top 12 groups (132 cells) and 16 revision ties |
| hold buffers under 8% of cell area, SLVT at most 32% | slice 5.93%, 11.1%; top 5.58%, 12.1% | slice 6.31%, 11.5%; top 5.86%, 11.1% |
| slice utilization 56%, channels at most 10 um | 55.9%; 5.184 um | 56.1% at the floorplan; 5.184 um |
| scan: equal slice chains, every flop on a chain | 673 and 674 per slice chain, top 322 and 323 | 677 and 678, top 325 and 326, spares included (scan shift on the final netlists) |
| DRC and LVS | pass | pass |

Release 2.1 against 2.0 at the top (development run trc_top_log_wrap_clear-01
against trc_top-24):

| figure | release 2.0 | release 2.1 (development run) |
| --- | --- | --- |
| setup, functional, SS / TT / FF | +41.7 / +229.2 / +287.5 ps | +41.7 / +229.2 / +287.5 ps |
| hold, both modes, SS / TT / FF | +30.3 / +16.9 / +9.0 ps | +30.3 / +16.9 / +9.0 ps |
| clock slew at TT | 34.1 ps | 34.1 ps |
| power, functional and shift | 140.5 and 28.4 mW | 140.5 and 28.4 mW |
| static IR drop, functional, worst rail | 1.840% | 1.840% |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| nets rerouted (goal at most 40) | | 17 |
| layers changed | | M1 to M4 and V1 to V3 |
| spares used | none | spare group 9: 2 inverters, 2 NAND2, AOI22, NOR2, buffer, XOR2, flop; revision bit 0's TIEHI |
| `ID` | 0x5452_4320 | 0x5452_4321 |

Known weaknesses:

* The routed ECO routes every signal net again, since narrower reroute sets
  met DRT-1231 or held shorts (trc_slice-18, trc_top-21); it took 52
  minutes in the slice and 45 in the top in the release run.
* The top routes clean only because global route is given no capacity on
  M2 to M6 over the slices' edge strips (trc_top-23); without it a net was
  sent down from M7 onto the strip at slice 3's east edge (trc_top-22).
* The routed ECO's setup repair and the antenna count are kept although
  they change nothing; the reroute that once failed without them most likely
  read a database written after an extraction (run record eco_slew-01).
* Release 2.1's route holds every other net as special wires, against which
  the router checks no corner spacing, so an own check of the diagonal gaps
  stands in for it; and its pre-route timing reads release 2.0's SS
  extraction at both corners.
* Spare groups at the top stand in one line, since its free rows are a
  strip about 21 um high north of the slices and the gaps at the SRAMs.
* The SRAM views are typical only, so every SRAM timing and power figure is
  an estimate.
* Mutants that survive the testbench (slice 2 of 30, top 1 of 30) are taken
  as equivalent at the ports by reasoning, not proof.

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), the run records, the layout
pictures and the IR maps in `runs/`.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its verdict SIGNOFF PASS at both levels, together with the
project's own scripts, signs the design off. It also needs OpenROAD with the
OpenROAD flow scripts and their ASAP7 platform, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog and KLayout, all used where they are
installed.

## Use

| command | what it does |
| --- | --- |
| `make ci` | the test command: the four-state simulation of the RTL, function checks with coverage and mutants at both levels, the top's beside the slice's placement, the slice through placement with its checks, the slice's views from placement, the top through placement, the early constraint runs and the floorplan and scan check at both levels, spares and revision ties included, then release 2.1's patched testbench on the patched RTL (35 min 4 s on eight threads, local run of `.ci/run` with only PATH, PYTHON_EXE and QT_QPA_PLATFORM set and an empty HOME on a clean clone of commit 703e10b) |
| `make place-trc_slice`, `make place-trc_top` | a level through detailed placement; `synth`, `floorplan`, `gpl`, `cts`, `route`, `eco` (repairs on the routed database) and `finish` name the other stages |
| `make views-trc_slice` | the slice's abstract LEF, Liberty per corner, netlist, SPEF and SDC for the top (`VIEWS_FROM=final` once routed) |
| `make signoff` | both levels from a clean checkout to GDS and hand-off views, `signoff run` at each level and its shift variant, then release 2.1's change with its hand-off and its two configurations (`RECORD=1` records them, and `RELEASE=1` then runs `signoff run --release` on all six), the project's own scripts (scan shift, four-state, targets, flat timing, the hand-off LEFs against release 1.1's, and for 2.1 scan shift, four-state, the old flag flop check and the final timing of the change) and the drop maps; `SLICE_CORES` and `TOP_CORES` pin each level's threads; several hours |
| `make eco-log-wrap-clear` | release 2.1's metal-only change on the top's final database: plan, patch, pre-route timing, route of the changed nets with every other wire kept, splice and finish, in `build/trc_top_log_wrap_clear/`; `make handoff-log-wrap-clear` writes its hand-off with the used spares marked |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/handoff/`, each read back by the tool that consumes it, and each level's spare cells with their places (`LEVEL_spares.csv`) |
| `make ir-maps` | a map of the static drop of both rails from each sign-off run of both levels and both workloads (`build/ir/maps/`) |
| `make script-faults` | shows each of the project's own checks failing on a damaged input |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `flow/README.rst` describes the flow.
