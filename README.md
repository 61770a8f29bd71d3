# Timpani-QLM

Timpani-QLM is the queue link-list manager of a 4x10GbE traffic manager: it keeps the descriptor lists of 256
queues in an external QDR-II SRAM, caches four list heads per queue on chip, grants free pointers to the packet
processor, and passes a 528-bit cell bus through its outline. It is one flat block, `timpani_qlm`, in sky130hd,
with seven kit SRAM macros, built for 83.33 MHz at ss_100C_1v60.

![routed layout of run R10, wiring piled over the bookkeeping rows between the SRAM rows](runs/10-routed-layout.png)

The design is **not signed off**. The RTL and the testbench are complete at full size, and placed setup now
meets its bounds on every clock. The flow runs to GDS and through the whole sign-off run
(R10), but the global-route overflow over the bookkeeping rows leaves detailed routing with over a million
markers, so routing, LVS, post-route timing and the clock targets fail, as the table shows. RTL freeze is not
declared, because the routing congestion calls for RTL changes to the bookkeeping rows.

## Targets and results

Bench, coverage, mutant and placement figures are from `make ci` on a fresh clone of commit 8edd036 (run R11);
other layout figures name the run record in `runs/`. The first full pass (R10: clock trees, routing, GDS and the
sign-off run) is of the R08 RTL, one step before the current RTL, and `runs/signoff.csv` holds its figures.

| Target | Bound | Measured | Source |
|---|---|---|---|
| enqueue rate, lowest over the mixes | at least 0.999 | 1.000 | test=workload |
| dequeue rate, lowest over the mixes but one | at least 0.999 | 0.819 (eight hot queues): **missed** | test=workload |
| dequeue rate, uniform / balanced / backlog 64 | at least 0.999 | 1.000 / 1.000 / 1.000 | test=workload |
| dequeue rate, one backlogged queue | listed miss (review R1) | 0.178 | test=workload |
| dequeue latency, head cached | at most 14 lclk | 12 | test=latency |
| resume after a restart or reset | at most 16 mclk | 24 (21 to 26 over seeds): **missed** | test=stop_restart |
| descriptors lost, duplicated or corrupted | none | none in any run | every run |
| bench run time, all runs | under 40 s | 63 s: **missed** | `make bench` |
| coverage, lines / branches | 90% / 90% | 98.8% / 98.0% | `make bench` |
| mutants caught, all modules / control | 85% / 70% | 86.7% (26 of 30) / 85% (17 of 20) | `make bench` |
| mclk setup at placement, ss_100C_1v60 | no worse than -0.60 ns | -0.597 ns, TNS -34 ns (met by 3 ps) | R11 |
| lclk / xclk setup at placement | -0.64 / -0.50 ns | +1.17 / +2.16 ns | R11 |
| shift setup at placement | clean | +15.36 ns | R11 |
| recovery and removal at placement, func / shift | met | +1.86 / +23.00 ns | R11 |
| placed cells | about 35,000 (estimate), 70,000 planned in the limits | 83,127 | R11 |
| starting utilization | 46% | 46.0% | R08 |
| mclk latency at ss (min / max), after the tree / routed | at most 3.5 ns, skew 0.6 ns | 4.63 / 6.55 ns; 5.78 / 8.08 ns: **missed** | R10 |
| lclk latency at ss (min / max), after the tree / routed | at most 3.5 ns, skew 0.6 ns | 3.33 / 4.21 ns; 3.57 / 4.84 ns: **missed** | R10 |
| xclk latency at ss (min / max / mean), after the tree / routed | 3.0 within 0.25 ns, skew 0.5 ns | 2.90 / 3.31 / 3.26 ns; 4.40 / 5.66 / 5.19 ns: **missed** routed | R10 |
| global route overflow | none | 84,692 tracks, over the bookkeeping rows: **missed** | R10 |
| scan shift, four-state reset simulation, routed | every chain, no unknown control output | 14 chains pass; scan_out[3] unknown: **missed** | R10 |
| gatesim, stop and restart test on the routed netlist | every run passes | pass | R10 |
| equivalence and RTL match of the routed netlist, crossings | signoff | pass | R10 |
| router markers after detailed routing | none | 1,152,564: **missed** | R10 |
| setup / hold after routing, ss | 0 ns | -21.3 / -1.09 ns: **missed** | R10 |
| LVS, antennas | clean | 870 shorted nets, 2,314 antenna nets: **missed** | R10 |
| power on the workload (SRAMs at 5 mW each) | reported | 161.7 mW | R10 |
| static IR drop, feed points at the chip's met5 pitch | at most 2.5% | 0.61% (11 mV) | R10 |
| DRC, kit deck | clean | 144,992 markers over 19 rules: **missed** | R10 |

Closed: the specification and review table (review rows M3 and M4 are now fixed), the protocol models, the
full RTL and its testbench (every run passes, coverage and mutants above their bars and in CI), placed setup on
every clock in both modes, the flow through global routing with flow-built clock trees, the floorplan and scan
checks, and the scan shift and reset simulations. Open: the congestion over the bookkeeping rows, which leaves
detailed routing far from clean (run R10), the clock insertion and skew of mclk and lclk, the dequeue rate with
eight hot queues, the resume time after a reset, and the sign-off items that follow from the routing.

Known weaknesses: the bench runs take about 63 s together, over the 40 s target; `signoff`'s bench build runs
Verilator without `--assert`, so the RTL's SVA assertions are not evaluated there; placed WNS moves by up to
1.5 ns between placements of similar netlists, as large as R11's margin; with a backlog of 64 in only a quarter of
the queues the dequeue rate was 0.983 (doc/verification.rst).

## Running it

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges everything the project
builds), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with the sky130A PDK in
`$PDK_ROOT`. `rumur` (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, in about 20 minutes at 8 threads): `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan check and its bad inputs, and `signoff run --early` on the placed database |
| `make bench` | the testbench runs on the RTL, through `signoff` |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and stitching, under `build/flow/` |
| `make model` | the two Murphi models of the protocol and the mclk pipeline |
| `make scan-sim`, `make reset-sim` | the scan shift simulation through every chain, and the four-state reset simulation |
| `make global-route`, `make route`, `make gds`, `make views` | the clock and reset trees, global and detailed routing, the GDS streamed with KLayout, and the hand-off views (LEF, Liberty and SDC for each mode and corner, SPEF, netlist) |
| `make signoff` | everything from a clean checkout to GDS and views, then the full `signoff run` and the project's own clock, scan and reset scripts with their bad inputs; it has not yet been run in one command; run R10 ran its stages one by one (placement 9 min, clock trees 10 min, global route 50 min, two router iterations 2 h 30 min, GDS and views 10 min, sign-off 34 min beside the decks' 46 min) |

`build/` is a link to a folder under `/var/cache` on a developer's machine and a plain folder elsewhere; nothing in
it is committed.

## Documents

- `doc/specification.rst`: the specification, with the data structures, units and pipeline, latency budget and
  pointer space
- `doc/clock_reset.rst`: clocks, modes, resets, the crossing FIFOs and clock stop
- `doc/interface.rst`: every port, format, register and the outcome of every collision at the ports
- `doc/integration.rst`: what the surrounding chip must provide and keep
- `doc/design_review.rst`: the review table
- `runs/`: the table of flow runs and a record of each
