# Timpani-QLM

Timpani-QLM is the queue link-list manager of a 4x10GbE traffic manager: it keeps the descriptor lists of 256
queues in an external QDR-II SRAM, caches four list heads per queue on chip, grants free pointers to the packet
processor, and passes a 528-bit cell bus through its outline. It is one flat block, `timpani_qlm`, in sky130hd,
with seven kit SRAM macros, built for 83.33 MHz at ss_100C_1v60.

![the GDS of run R52, handed on from R51's routed block](runs/52-final-layout.png)

The design is **not signed off**. The RTL and the testbench are complete at full size and pass every run.
**RTL freeze is declared at commit 06df90c**, and later RTL changes need a reason from a report, a review or a
failing test. These have followed, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| ed33212 | an error-free decoded return gives its error-table place back in its own cycle | the six-queue shortfall (review D9) |
| a23a648 | bookkeeping rows written with one enable per field group, their clock gates inserted by synthesis | bench run time (review D11) |
| 5bf303d | the engines run during the stop controller's wait, pp_core_ready without the grant FIFO's walk | resume 24 mclk cycles against 16 (review D14) |
| 53093aa, 6dd4e22 | a reset side of a crossing FIFO opens once its acknowledge has fallen, pp_core_ready waits only for the mclk sides' own resets, discard counts and the recovery walk wait for the whole handshake | resume 17 cycles after an mclk restart that follows an lrst_n (review D14), and a stale count that the message model found (review M11) |
| bdace8d, 2b23b54, bfeb709, 9bb700f | the free-pointer manager stalls at eight pointers with a 40-entry input buffer and a spill register; parked continuations are kept per queue with an 8-entry release queue; a release leaves P2's last place to the oldest dry request; the release match is registered from next-state values and the group picks are made beside the hold | enqueue rate 0.998 (pending row), six backlogged queues 0.942 (review D12), dequeues only with the free ring spilling (review D13), and the deadlock the first two showed together in test=secded (review D16); the registered match took placed mclk from -1.81 to -0.45 ns |
| 65ef804 | the parked flags kept in the bookkeeping rows, each row forming its selection and class bits, with the same cycle behaviour | the hot square of the corridor held 226 of the 256 parked flags and their 256-wide reads and decodes (R32); the square's parked-flag tiles fell from 2,318 to about 130 (R34) |
| d64b7e0 | the prefetcher's class flags and held class copied for each group of 16 queues, kept apart by synthesis, with the same cycle behaviour | their decodes drove about 500 member selects each across all 16 groups and held 13% of the corridor's overflowed tile entries (R37); global route 17,076 to 5,282 tracks (R38) |
| 1ce4b39 | each stored read address of the prefetcher keeps its write-window matches per place, shifted with the window, and is compared with the newest write only, with the same cycle behaviour | the window's 64 comparators held a quarter of the south's overflowed tile entries (R38); the south's overflow fell from 1,112 to 85 tracks (R39) |
| decd2f8, e5b4ebd | each dequeue request carries the count of commands accepted eight lclk cycles before it and is picked only once the enqueue engine has taken them; a waiting register response takes the return path ahead of D0 (registered turn); responses of commands taken before an enqueue-FIFO flush are dropped | status 3 or a short length for an append accepted 8 or more cycles before the request, register responses starving the enqueue port, a pre-reset response after lrst_n (review P1 to P3; test=directed_queue, test=config, test=directed_reset) |
| 72ad096, e5b4ebd, b30f891, 985f390, 1fe09bb, 36036b3 | the grant FIFO's recovery walk runs beside the refill in grant order, each epoch starting at the first unread row; the refill starts from the acknowledge; a side in the flush of its own reset acknowledges at once | first grant 25 to 34 mclk cycles after an lrst_n and 18 to 21 with both resets, on the resume measure of the first grant, command and request (review P6; test=stop_restart, test=reset_mid, messages model) |
| e3d999c, 34a796c | a fetch-pointer hand-off queue of eight entries with E0 stopped at six; every QDR read source also compared with the writes presented in the same cycle | enqueue rate 0.996 over standing backlogs, and a continuation from a corrupted next pointer reading an entry written in its cycle (review P4, P5; test=workload, test=secded) |

The outline is fixed at the frozen RTL's die of 2,377.74 x 2,380.00 um (5,659,021 um2, the die_area_um2 goal), so
later netlists move neither die, pins, macros nor IR feed points. Routing is the open class that holds the others.
The per-queue bookkeeping and its 256-row reads fill the corridor, and global routing on this outline has left
between 423 tracks of overflow (R45) and 17,076 (R35) as the RTL and floorplan changed. Taller strips, bus stages
near the edges, channel blockages, other placement densities, routability mode with the south strip kept free,
bus register lanes, the south macros' edges on a route tile line and a track rule for the north row each moved the
overflow rather than removing it (run table, R16 to R50). With the batch of port repairs in the table above the
flow leaves 933 tracks (R51), and the detailed route, capped at iteration 10 so that the run ends in time,
leaves 6,374 markers. The ECO round reroutes thousands of nets through the same congestion and has not completed on
any routed block (R49, R52), so the ECO stage leaves it out above 1,000 router markers. The block is therefore
handed on from R51's routed database. R52 made its GDS, the hand-off views and a whole sign-off run, whose verdict is SIGNOFF OPEN. Function,
logic, crossings, placement, grid, power and IR pass there, gatesim runs the stop and restart test on the final
netlist, and the top-level trial passes on the views. Routing, DRC, LVS, antennas, slack, electrical rules, the
routed clocks and one throughput goal stay open. mclk's latest register stays over its 3.5 ns insertion limit
after the tree, by 0.30 to 0.83 ns as the placement changes (R38 to R51), after three structural tree reworks
(R18, R27 to R30, R36).

## Targets and results

Bench, coverage, mutant and placement figures marked CI are from `make ci` on a fresh clone of commit 5c86972 with an
empty HOME, which has this RTL, flow and floorplan, and the CI rehearsal of commit 9753afd, whose testbench adds
a phase to test=secded, gave the same figures apart from the run time. Layout figures name their run in `runs/`: R51 is
the RTL and floorplan of commit 36036b3 through detailed routing, and R52 its routed database through the ECO stage,
GDS, the hand-off views, the project's scripts and the whole sign-off run, whose figures are in `runs/signoff.csv`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| enqueue rate, lowest over the mixes | at least 0.999 | 1.000 (0.998 before the free-pointer stall change) | test=workload, CI |
| enqueue rate over standing backlogs, each of two 20,000-cycle windows | at least 0.999 | 1.000 (0.9972 before commit e3d999c, review P5) | test=workload, CI |
| dequeue rate, lowest over the mixes but one | at least 0.999 | 0.869 with eight hot queues picked at random for every request (0.897 before the parking change): **missed** (review D7) | test=workload, CI |
| dequeue rate, six / eight / sixteen backlogged queues in random order | at least 0.999 | 1.000 / 1.000 / 1.000 (0.942 for six before the parking change) | test=workload, CI |
| dequeue rate, dequeues only with the free ring spilling | at least 0.999 | 1.000 (review D13) | test=workload, CI |
| dequeue rate, uniform / balanced / backlog 64 | at least 0.999 | 1.000 / 1.000 / 1.000 | test=workload, CI |
| dequeue rate, one backlogged queue | listed miss (review R1) | 0.177 | test=workload, CI |
| dequeue latency, head cached | at most 14 lclk | 12 | test=latency, CI |
| resume after a restart or reset: first grant, command and request after a reset, first QDR command after an mclk restart, first lclk transfer after an lclk restart | at most 16 mclk | 16 as the figure rounds it (15.5 with mrst_n and lrst_n released together; 14.9 or less after a reset of one domain alone; 25 to 34 after an lrst_n before the batch of review P6), judged by the bench in every case | test=stop_restart, test=reset_mid, CI |
| descriptors lost, duplicated or corrupted | none | none in any run | every run |
| bench run time, all runs | under 40 s | 36.8 s on commit 9753afd (signoff's rtl_simulation_s on a quiet host; 32.6 s on the same host for commit 836cf51, before test=secded's refill-chain phase); 42.7 s in the CI rehearsal of commit 9753afd beside the same bench check in another checkout, and 41.3 s in an earlier rehearsal beside a 12-thread detailed route: **missed** under that load | signoff bench run on the branch, CI |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.2% | CI |
| mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 (survivors in doc/verification.rst) | CI |
| SVA assertion build, all bench runs | no assertion fires | none fires, and the broken copy fails as it must | `make assertions`, CI |
| mclk setup at placement, ss_100C_1v60 | no worse than -0.60 ns | -1.313 ns, TNS -97.8 ns, on the dequeue window's pick from a fetch return (-0.894 ns before the batch of review P1 to P6, -0.956 ns in R45; -0.193 ns without routability mode in R41): **missed** | CI of commit 5c86972, R51 |
| lclk / xclk setup at placement | -0.64 / -0.50 ns | +0.085 / +2.044 ns (-0.156 / +2.098 before the batch) | CI of commit 5c86972 |
| placed cells | about 35,000 (estimate), 70,000 planned in the limits | 98,271 (96,057 before the batch of review P1 to P6, 94,300 in R41 before routability mode, 86,627 before the batch of commit bdace8d) | CI of commit 5c86972, R51 |
| die area | at most 5,662,000 um2 | 5,659,021 um2 (2,377.74 x 2,380.00 um, fixed) | flow settings |
| utilization after placement | 46% at the start (the check allows 1.5 points on the fixed outline) | 47.3% at the start: 1.3 points over, from the RTL changes since freeze | CI |
| mclk latency at ss, after the tree (earliest / latest) | latest at most 3.5 ns, skew 0.6 ns | 3.74 / 4.24 ns (R51; 3.55 / 4.05 in R45, 3.36 / 3.86 in R41): latest **missed** by 0.74 ns | R51 |
| lclk latency at ss, after the tree | at most 3.5 ns, skew 0.6 ns | 3.12 / 3.55 ns: latest **missed** by 0.05 ns (2.39 / 2.81 in R45) | R51 |
| xclk latency at ss, after the tree | every sink within 3.0 +- 0.25 ns, skew 0.5 ns | 2.75 / 3.03 ns | R51 |
| hold after the tree | none | +0.050 ns with 341 hold buffers | R51 |
| global route overflow | none | 933 tracks, 570 tiles in the report, so the repair on its parasitics was left out (R51; 1,086 in R50 before the batch, 423 in 143 tiles after that repair in R45): **missed** | R51, R50, R45 |
| router markers | none | 6,374 after iteration 10 with the batch of port repairs, routed database written (R51) and handed on unchanged (R52); 1,359 after iteration 12 of R45's database (R49), 894 after iteration 15 in R47, which wrote none: **missed** | R51, R49, R47 |
| setup / hold routed and extracted, before any repair (slow / fast) | 0 ns | -9.546 ns, TNS -4,635 ns / hold -0.420 ns at slow, -0.531 ns at fast (R51); -1.826 ns, TNS -724 ns / -0.269 ns on R45's routed block, whose ECO round stopped at DRT-0352 (R49): **missed** | R51, R49 |
| scan shift and four-state reset simulation, routed | every chain, no unknown control output | 14 chains (18,374 flops), 23 outputs known; each broken copy fails | R52 |
| gatesim, every bench run on the synthesized and the final netlist | every run passes | 24 of 24, the stop and restart test included | R52 |
| equivalence and RTL match of the final netlist | signoff | pass, the synthesis-inserted row clock gates included | R52 |
| clock-domain crossings | every crossing listed with its scheme | 9 of 9 (a first whole run failed here before the flush requests were listed under their netlist names) | R52 |
| hand-off views in the top-level trial, both modes at ss and ff | within 0.05 ns of the block's own port timing | pass, largest difference -0.048 ns (pp_dreq_ready clock to output) | R52 |
| clock latency at ss, routed (mclk / lclk / xclk, skew) | 3.5 ns, skew 0.6 ns (xclk 3.0 +- 0.25, 0.5) | 3.95-4.77 (0.82) / 3.28-3.78 (0.50) / 2.92-3.78, mean 3.31 (0.86): **missed**; at ff every clock within its targets | R52 |
| port-register skew at ss | 0.5 ns | mclk 0.534 ns, lclk 0.551 ns: **missed** | R52 |
| setup / hold after routing, with 5% OCV | 0 ns | setup -10.967 ns at ss (3,986 endpoints), met at tt and ff; hold -0.393 ns at ss in func, -1.114 ns in shift, -0.270 ns at ff: **missed** | R52 |
| slew and capacitance at ss | Liberty's and the SDC's limits | 17,889 pins over slew (worst 11.6 ns), 2,174 over capacitance: **missed** | R52 |
| antennas | clean | 2,327 nets: **missed** | R52 |
| power on the workload at tt (SRAMs from their Liberty, an estimate) | reported | 205.4 mW | R52 |
| static IR drop, feed points at the chip's met5 pitch | at most 2.5% | 0.59% on VDD, 0.62% (11.1 mV) on VSS | R52 |
| LVS | clean | 338 shorted net groups, 7 wires at the SRAMs' inner met2: **missed** | R52 |
| DRC, kit deck | clean | 2,610 markers over 12 rules (55,745 over 23 in R19), 78 of them at the SRAM supply joins, which the floorplan of commit d945258 no longer has (R53): **missed** | R52, R53 |

Closed: the specification and review table, the protocol models, the full RTL and its testbench (every run passes,
coverage, mutants and the assertion build in CI), the enqueue rate, the dequeue rate over six to sixteen backlogged
queues and with dequeues only, the resume after every restart and reset case within 16 mclk cycles, placed setup on
lclk and xclk (CI), the fixed outline, every clock's skew and xclk's insertion window after the tree, hold after the
tree, and on R51's routed block (R52) the GDS, the hand-off views with the top-level trial in both modes and
corners, gatesim with the stop and restart test on the final netlist, equivalence, crossings, power and IR drop.
Open: routing, with 933 tracks of global-route overflow and 6,374 router markers in the routed database that is
handed on (review D10, R23 to R52), and the sign-off items that follow from it in R52 (DRC, LVS, antennas, routed
setup and hold, slew and capacitance, routed clock insertion, port-register skew and clock-pin slew); the ECO round,
which cannot complete on a block with that many markers (R49, R52); placed mclk setup (-1.313 ns against -0.60 ns,
CI of commit 5c86972); mclk insertion after the tree (0.30 to 0.83 ns over as the placement changes, 0.74 ns in R51,
after three structural tree reworks, R18, R27 to R30, R36) and lclk insertion (0.05 ns over in R51); the dequeue
rate with eight hot queues picked at random for every request (0.869, review D7), which no window size reaches in
the cycle model; the single backlogged queue (review R1).

Known weaknesses: placed WNS moves by up to 1.5 ns between placements of similar netlists (R21 to R28, R38 to R41, R43 to R45); the main
mutant score is 86.7% (26 of 30) against its bar of 85% (CI of commit 5c86972), and the survivors' reasons are in doc/verification.rst; the assertion build runs one
seed with behavioural models of the kit cells, fires ring_overflow before the reset when every register starts
random (not traced), and the registered release match is checked against a same-cycle
compare only there (`release_urgent_stale`); the resume, measured as the first grant, command and request after a
reset release, is 15.5 mclk cycles with mrst_n and lrst_n released together, 0.5 cycles inside its bound; the clock nets have no wide rule, since the global router restarts its
overflow passes whenever it drops one (R28, R29), so routed clock slew rests on routing order alone; the gate clones
of the mclk tree add 76 ns of setup TNS after the tree (R30); messages.m takes 112 to 121 s of its 300 s limit
with one reset a domain, and its search with two resets a domain (366 s) runs outside `make model`; the ECO round has not completed on any routed block (R49,
R52); `make signoff` has not run from a clean clone since R19, and R52 ran its later stages from R51's saved route
database; the route stage writes its database only once the router ends, so a router stopped before its end leaves
no routed database (R47); the 78 DRC markers of R52 at the SRAM supply joins (72 via3, 6 m3.2) are gone from the
floorplan database since commit d945258 (R53), which has not been through a whole run; the power figure takes its activity from a run without
cell delays and the SRAMs' power from their Liberty only, so it is an estimate.

## Running it

The project needs these tools on the PATH: `signoff` (the sign-off command, which judges everything the project
builds), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with the sky130A PDK in
`$PDK_ROOT`. `rumur` (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, in about 20 minutes on a host with 15 cores with the global route of R45 beside it): `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan check and its bad inputs, `signoff run --early` on the placed database, and the SVA assertion build of the bench with its broken copy |
| `make bench` | the testbench runs on the RTL, through `signoff` |
| `make assertions`, `make assertions-bad` | the bench built with Verilator `--assert`, every run; and a copy with one assertion's rule broken, which must fail |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and stitching, under `build/flow/` |
| `make model` | the two Murphi models of the protocol and the mclk pipeline |
| `make scan-sim`, `make reset-sim` | the scan shift simulation through every chain, and the four-state reset simulation |
| `make global-route`, `make route`, `make eco`, `make gds`, `make views` | the clock and reset trees, global route with repair on its parasitics, detailed routing, the ECO round on the extracted routed block, the GDS streamed with KLayout, and the hand-off views (LEF, Liberty and SDC for each mode and corner, SPEF, netlist) |
| `make toplevel-trial`, `make toplevel-trial-cases` | the hand-off folder alone placed in an empty top level, fed from a met5 grid, routed to on each edge and timed with its Liberty model against the block's own port timing; and broken copies of the folder, which must fail |
| `make signoff` | everything from a clean checkout to GDS and views, then the full `signoff run` and the project's own clock, scan and reset scripts with their bad inputs; run R19 ran it from a clean clone to its end in 4 h 51 min with `ROUTE_END_ITERATION=0`, which caps the router at one iteration (before the ECO stage was added); R52 ran the stages after routing and the sign-off run on R51's routed database in about an hour |

`make views` writes the hand-off folder `build/flow/handoff`: the GDS, the abstract LEF, the netlist, SPEF for the
slow and fast corners, an SDC for each mode, a Liberty model with its own SDC and the block's port figures for each
mode and corner, and the clock and reset sheet. R52 built it from R51's routed database with parasitics extracted
for each corner. There the top-level trial passes in both modes at ss and ff, with the largest clock-to-output
difference -0.048 ns against the 0.05 ns tolerance. The model's output arcs count the port load once, and an early
model gives the early clock-to-output arcs that write_timing_model leaves out. The early model moves the late arcs
by the block's own early-late arrival difference, so the early comparison rests partly on the same timing as the
block's own figures. Input setup and hold of the model agree with the block's figures once the derate's share is
added, which the tool's model leaves out. Figures that rest on the SRAMs' typical-only timing view are estimates.

`build/` is a link to a folder under `/var/cache` on a developer's machine and a plain folder elsewhere; nothing in
it is committed.

## Documents

- `doc/specification.rst`: the specification, with the data structures, units and pipeline, latency budget and
  pointer space
- `doc/clock_reset.rst`: clocks, modes, resets, the crossing FIFOs and clock stop
- `doc/interface.rst`: every port, format, register and the outcome of every collision at the ports
- `doc/integration.rst`: what the surrounding chip must provide and keep
- `doc/clock_reset_sheet.rst`: the one-page clock and reset specification that goes into the hand-off folder
- `doc/design_review.rst`: the review table
- `runs/`: the table of flow runs and a record of each
