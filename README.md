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

![routed port slice, 76 x 123 um, regfiles on the west and east edges](runs/trc_slice_final.png)

The design is **not signed off**. Both levels are routed and streamed to
GDS, and each has had a full `signoff` run (trc_slice-08 and trc_top-04,
recorded in `runs/signoff.csv`) that ended SIGNOFF FAIL; every check that
still fails stands in `signoff/pending` with its figure and cause. The
layout figures below come from those runs and from trc_slice-05 and
trc_top-02 (`runs/`), built from the tree of commit 86cdc1e (RTL unchanged
since a2866d4); the bench, coverage and mutant figures come from the CI run
on commit b3b5feb.

| target (specification) | trc_slice | trc_top | run |
| --- | --- | --- | --- |
| 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 3% setup uncertainty | setup +23.7 ps | functional setup +25.6 ps | trc_slice-08, trc_top-04 |
| hold at FF in both modes, 8 ps uncertainty | +2.7 ps | functional +11.1 ps; **shift -194 ps (FF), -316 ps (SS), open** | trc_slice-08, trc_top-04 |
| port budgets (headers 450 ps, VC 500 ps, root flags 550 ps, export 400 ps, register port 4 ns) | derived slice budgets, sdc check passes | sdc and constrained checks pass | trc_slice-08, trc_top-04 |
| slice utilization 56% | 55.7% placed, 61.8% with tree and hold buffers | | trc_slice-02, trc_slice-08 |
| channels between slices at most 10 um | | 5.18 um | floorplan check, trc_top-04 |
| layers: slice M1 to M6, top M1 to M7, M8 and M9 power only | met | met | floorplan check |
| SLVT at most 32% of cells | 10.9% | 11.4% | target check on the final databases |
| hold buffers under 8% of cell area | 6.63% | **10.05%, open** | target check on the final databases |
| static IR drop (share: slice 0.4%, top 2.0% at the workload's power) | **0.420%, open** | 0.68% (functional); shift workload not run | trc_slice-08, trc_top-04 |
| one header per port per cycle | 4.0 headers per cycle | | bench workload |
| one record per two cycles on export | | 0.5 records per cycle | bench backlog |
| cells (planned 24,000 and 16,000) | 24,266 | 10,243 of its own | synthesis, trc_slice-08, trc_top-04 |
| DRC and LVS | pass | **34 M9.W.5 markers and one open net, open** | trc_slice-08, trc_top-04 |
| scan shift through every chain, stagger active | 8 chains of 673 and 674 flops pass | 40 chains pass with the slices on their own phases | scan shift script on the final netlists of trc_slice-08 and trc_top-04 |
| no unknown control output after reset (four-state) | | pass on RTL and on the final netlists | four-state script |
| flat timing across both levels | | **setup -53.6 ps, hold -24.7 ps (SS), shift hold -74 ps; 1,987 drivers without parasitics, incomplete, open** | flat timing script on the final netlists |
| testbench coverage and mutants | 100% lines and branches, 27 of 30 mutants | 100%, 27 of 30 | CI |

Other misses at sign-off: the slice's clock port skew (66 ps against 50) and
clock slew at the regfile leaves, nine scan-enable pins 3 ps over the slew
limit at FF, and the top's export-register port skew and register-port clock
mux slew (`signoff/pending`). RTL freeze has not been declared.

Known weaknesses, besides the misses above: the slice's hold slack (+2.7 ps)
is smaller than the few picoseconds that flat timing usually loses against a
block timed alone; the slice's Liberty views carry ideal clocks inside the
slice, so the top's tree balances against a latency that the views do not
show; the top was routed on views of the slice's clock-tree database rather
than of the routed slice; the slice mutants that survive (a hash bit inverted
for every key, an early clear of one word's `touched` flag, `cfg_rdata` kept
through reset, two clock gates held open) are taken as equivalent at the
ports by reasoning, not by proof; and the testbench treats the order of
records between ports as free, so the arbiter's round-robin order is not
checked.

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`design_review.rst`, `integration.rst`), the run records in `runs/`.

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
| `make ci` | the test command: function checks with coverage and mutants at both levels, the slice through placement with its checks, the early constraint runs and the floorplan and scan check (about 25 minutes on four threads) |
| `make place-trc_slice`, `make place-trc_top` | a level through detailed placement; `synth`, `floorplan`, `gpl`, `cts`, `route` and `finish` name the other stages |
| `make views-trc_slice` | the slice's abstract LEF and Liberty for the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own scripts (scan shift, four-state, targets, flat timing); several hours |
| `make script-faults` | shows each of the project's own checks failing on a damaged input |

Each stage saves its database under `build/LEVEL/` and reruns only when the
content of its inputs changes. `flow/README.rst` describes the flow.
