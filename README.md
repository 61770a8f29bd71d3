# Timpani-QLM

Timpani-QLM is the queue link-list manager of a 4x10GbE traffic manager: it keeps the descriptor lists of 256
queues in an external QDR-II SRAM, caches four list heads per queue on chip, grants free pointers to the packet
processor, and passes a 528-bit cell bus through its outline. It is one flat block, `timpani_qlm`, in sky130hd,
with seven kit SRAM macros, built for 83.33 MHz at ss_100C_1v60.

![routed layout of run R19 after the router's first iteration](runs/19-routed-layout.png)

The design is **not signed off**. The RTL and the testbench are complete at full size and pass every run.
**RTL freeze is declared at commit 06df90c**, and later RTL changes need a reason from a report, a review or a
failing test. One has followed: commit ed33212 lets an error-free decoded return give its error-table place back in
its own cycle, which the six-queue shortfall of review D9 was traced to. A second, commit a23a648, writes the
bookkeeping rows with one enable for each field group and lets synthesis insert their clock gates, so the netlist
keeps its gates and the bench runs fit their 40 s target (review D11). A third, commit 5bf303d, lets the engines run
during the stop controller's wait after mrst_n and takes the grant FIFO's recovery walk out of pp_core_ready, which
brings the resume after a reset from 24 to 14 mclk cycles (review D14). Writing every bookkeeping row's values,
enables and selects once per group of 16 rows took the full global route's overflow from 84,692 to 10,880 tracks
(R13), but the router still leaves hundreds of thousands of markers where the cell bus crosses the rows, so routing,
LVS, post-route timing and the decks fail (R17, R19), and a second router iteration raises the markers rather than
clearing them (R17). Sharing the bus over the south strip, the corridor and the north strip, with the rebuffer chains
of timing repair taken out, leaves 2,718 tracks of overflow against 11,076 (R22 against R19); that floorplan is on
main and has not been routed yet. `make signoff` ran from a clean clone of commit 29115ad to its end with the router
capped at one iteration (R19). Before routing, the clock trees meet every skew limit at ss and ff and the xclk
insertion target; mclk's latest register is about 0.6 ns over its 3.5 ns insertion limit (R19, R22).

## Targets and results

Bench, coverage, mutant and placement figures marked CI are from `make ci` on a fresh clone of commit ead9a2c with an
empty HOME, which has this RTL, testbench, flow and floorplan. Layout figures name their run in `runs/`: R19 is `make signoff` on commit 29115ad (the
row-enable RTL before the resume change, with the bus in the corridor), to GDS and the whole sign-off run, and
`runs/signoff.csv` holds its figures; R22 is main's RTL and floorplan, with the bus in three bands, through global
route.

| Target | Bound | Measured | Source |
|---|---|---|---|
| enqueue rate, lowest over the mixes | at least 0.999 | 0.995 in the one-backlogged mix (1.000 before commit 5bf303d on this seed, 0.995 to 1.000 over seeds 2 to 4): **missed** | test=workload, CI |
| dequeue rate, lowest over the mixes but one | at least 0.999 | 0.902 (eight hot queues; 0.859 to 0.913 over seeds 2 to 4): **missed** | test=workload, CI |
| dequeue rate, six backlogged queues in random order | at least 0.999 | 0.955 (0.963 to 0.997 over seeds 2 to 4): **missed** (review D12) | test=workload, CI |
| dequeue rate, uniform / balanced / backlog 64 | at least 0.999 | 1.000 / 1.000 / 1.000 | test=workload |
| dequeue rate, one backlogged queue | listed miss (review R1) | 0.180 | test=workload |
| dequeue latency, head cached | at most 14 lclk | 12 | test=latency |
| resume after a restart or reset | at most 16 mclk | 14 (24 before commit 5bf303d); 17 for an mclk restart after an lrst_n during the stop: **missed** in that case | test=stop_restart, test=reset_mid, CI |
| descriptors lost, duplicated or corrupted | none | none in any run | every run |
| bench run time, all runs | under 40 s | 33.3 s (signoff's rtl_simulation_s) on a host loaded by two flow runs (75.6 s before commit a23a648) | CI |
| coverage, lines / branches | 90% / 90% | 98.7% / 98.3% | CI |
| mutants caught, all modules / control | 85% / 70% | 86.7% (26 of 30) / 90% (18 of 20) | CI |
| mclk setup at placement, ss_100C_1v60 | no worse than -0.60 ns | -0.411 ns, TNS -10.1 ns (-1.413 ns before the rebuffer chains were taken out, R21) | CI |
| lclk / xclk setup at placement | -0.64 / -0.50 ns | +0.310 / +2.263 ns | CI |
| shift setup at placement | clean | +15.34 ns | CI |
| placed cells | about 35,000 (estimate), 70,000 planned in the limits | 85,822 | CI |
| utilization after placement | 46% at the start | 50.6% | CI |
| mclk latency at ss, after the tree (min / max, skew) | at most 3.5 ns, skew 0.6 ns | 3.60 / 4.10 ns, skew 0.50 (0.21 at ff): insertion **missed** | R22 |
| lclk latency at ss, after the tree | at most 3.5 ns, skew 0.6 ns | 2.19 / 2.61 ns, 0.42 | R22 |
| xclk latency at ss, after the tree (min / max / mean) | 3.0 within 0.25 ns, skew 0.5 ns | 2.99 / 3.27 / 3.10 ns, 0.28 | R22 |
| global route overflow | none | 2,718 tracks (11,076 with the bus in the corridor, R19): **missed** | R22 |
| router markers after the first iteration | none | 412,371 with the bus in the corridor: **missed** | R19 |
| scan shift and four-state reset simulation, routed | every chain, no unknown control output | 14 chains, 23 outputs known | R19 |
| gatesim, the stop and restart test on the routed netlist | every run passes | pass | R19 |
| equivalence and RTL match of the routed netlist | signoff | pass, the synthesis-inserted row clock gates included | R19 |
| clock latency at ss, routed (mclk / lclk / xclk, skew) | 3.5 ns, skew 0.6 ns (xclk 3.0, 0.5) | 3.72-5.77 (2.05) / 2.34-2.84 (0.50) / 3.42-3.91, mean 3.69 (0.49): **missed** | R19 |
| setup / hold after routing, ss | 0 ns | -22.80 / -1.31 ns (-2.18 ns output hold in shift, -0.76 ns recovery on xrst_n): **missed** | R19 |
| antennas | clean | 2,107 nets: **missed** | R19 |
| power on the workload (SRAMs at 5 mW each) | reported | 173.3 mW | R19 |
| static IR drop, feed points at the chip's met5 pitch | at most 2.5% | 0.59% on VDD, 0.62% (11.1 mV) on VSS | R19 |
| LVS | clean | 1,031 shorts, 2,691 wires on the SRAMs' inner met1: **missed** | R19 |
| DRC, kit deck | clean | 55,745 markers over 23 rules: **missed** | R19 |

Closed: the specification and review table, the protocol models, the full RTL and its testbench (every run passes
within the 40 s run-time target, coverage and mutants above their bars and in CI), placed setup on every clock in both modes (CI), the lclk and xclk
trees and every clock's skew before routing (R22), the resume after a reset in the stop and restart test, the chain-end rule that keeps every scan output known after
reset, and `make signoff` from a clean clone through GDS, the whole sign-off run and the project's own scripts
(R17, R19).
Open: routing, whose global-route overflow the bus bands cut to 2,718 tracks but which has not been routed on that
floorplan (review D10, R19, R22), mclk insertion (R22), the dequeue rate with eight hot queues and with requests spread over six to sixteen queues (review D7, D12),
the enqueue rate's margin in the one-backlogged mix, the resume after an mclk restart that follows an lrst_n during
the stop (17 against 16 cycles), and the sign-off items that follow from the routing.

Known weaknesses: `signoff`'s bench build runs Verilator without `--assert`, so the RTL's SVA assertions are
checked in a separate build; placed WNS moved by up to 1.5 ns between placements of similar netlists, twice through rebuffer chains that the
placement stage now takes out (R21, R22), and the CI placement's mclk slack is 0.19 ns inside its bound; the main
mutant score is at its bar, and the six survivors' reasons are in doc/verification.rst; the bench's run time is 6.7 s
under its target on a loaded host; the IR feed points in
`signoff/timpani_qlm.toml` are a list generated from one run's database (`scripts/power_sources.tcl`) and must be
generated again whenever synthesis changes the die, or the ir check fails as it did in R17; the scan-out crossing
entry names chain ends that depend on the placement.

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
| `make signoff` | everything from a clean checkout to GDS and views, then the full `signoff run` and the project's own clock, scan and reset scripts with their bad inputs; run R19 ran it from a clean clone to its end in 4 h 51 min with `ROUTE_END_ITERATION=0`, which caps the router at one iteration (placement 13 min, trees 23 min, global route 43 min, detailed route 102 min, GDS and views 8 min, sign-off 81 min, own scripts 15 min, at 8 threads on a host shared with other runs) |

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
