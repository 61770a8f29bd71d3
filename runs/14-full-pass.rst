R14 full pass with the new clock trees, on the one-gate variant
===============================================================

Commit c3ab2db (route stage from 08b0372, which only adds the router cap) went from a clean clone through
``make global-route`` at 7 threads, ``ROUTE_END_ITERATION=0 make route`` at 14 threads, ``make gds views`` at 6
threads, and ``signoff run`` in two parts, the decks beside the rest. Its RTL had one clock gate in each bookkeeping
row and the group picks for a held P0 made apart (commits 8867316 and 4a1d0c1); both were taken back after this run
(commit ac342bc, review D11), so the frozen RTL is R13's. The clock and reset trees are the flow's present ones:
inverter trunks and top trees halved by median cuts, wide clock gates hung two levels higher, delay cells on early
branches, and delay cells ahead of the reset synchronizers' own reset pins. The IR feed points were generated from
this die (commit aee165d).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Against R13 (five gates a row, earlier trees)
   * - placement
     - mclk -1.562 ns (TNS -139 ns), lclk +1.154, xclk +2.368, shift +15.33; 96,078 cells, utilization 50.9%
     - -0.497 ns (TNS -23 ns); 85,763 cells
   * - clock trees (placement parasitics, ss)
     - mclk 4.792 to 5.330 ns (skew 0.538), lclk 2.862 to 3.340 (0.478), xclk 2.692 to 2.985, mean 2.926 (0.293);
       3,105 hold buffers; setup -2.431 ns after the tree
     - mclk 4.725 to 6.489 (1.764), lclk 3.334 to 4.324 (0.990), xclk 2.917 to 3.329 (0.412); 3,859 hold
       buffers; -2.305 ns
   * - global route
     - 15,598 tracks (met1 6,950, met2 2,617, met3 4,275, met4 1,756); setup -6.25 ns, hold -1.73 ns
     - 10,880 tracks; -8.00 ns, hold -0.61 ns
   * - detailed route, iteration 0 (53 min at 14 threads)
     - 497,434 markers (met1 shorts 259,117); 2,166 antenna nets
     - 413,068 markers

The one-gate variant's hold muxes added 10,315 cells, and every stage after placement shows them: 43% more
global-route overflow and 20% more router markers. The placed mclk misses come from the group copies of the
enqueue engine's write values (-1.56 ns, 153 endpoints), whose E2 values cross the row area to 16 groups.

.. code-block:: text

   mclk: 13942 registers, latency at slow 4.792 to 5.330 ns, mean 5.080 ns
   lclk: 1923 registers, latency at slow 2.862 to 3.340 ns, mean 3.143 ns
   xclk: 1060 registers, latency at slow 2.692 to 2.985 ns, mean 2.926 ns
   [INFO RSZ-0032] Inserted 3105 hold buffers.

   [INFO DRT-0199]   Number of violations = 497434.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  45547      0  17855      0   7031      0    912
   Short                0     14 259117    589  96514     94  39892    101   9569

The trees meet their skew limits at ss and xclk its insertion target; mclk insertion is 1.6 ns over its 3.5 ns bound
after the mux, the root gate, the trunk and seven levels of the top tree. The congestion map after global route is
`14-global-route-congestion.png <14-global-route-congestion.png>`_ and the routed layout is below.

.. image:: 14-routed-layout.png

Sign-off run
------------

``signoff run signoff/timpani_qlm.toml --record`` ran every check but the decks, mutants and coverage (which CI runs
on the frozen RTL) in 36 min, with ``--only drc,lvs`` beside it. Its verdict:

.. code-block:: text

   SIGNOFF FAIL timpani_qlm (not signed off): 18 passed; failed: crossings; open: routing, antenna, slack, clocks,
   electrical, goals; not applicable: frozen, rebuilt, levels, faults, record; not run: coverage, mutants, drc, lvs

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench, size, structure, equiv, rtl, gatesim
     - pass
     - the routed netlist equals the synthesized one and the RTL, and every run, the stop and restart test
       included, passes on both netlists
   * - placement, grid, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
     - 18 exceptions, each with its reason
   * - power, ir
     - pass
     - 176.0 mW on the workload (macros 64.6, clock 42.2); static drop 0.59% (10.7 mV) at the 738 feed points
   * - crossings
     - fail
     - the scan-out entry named the chain ends of the old chain-end rule; the new rule ends the lclk and xclk chains
       on other flops (the entry now names those of the frozen RTL's placement, commit 1b283eb)
   * - routing
     - open
     - 48,268 rule markers and 195,512 shorts after the router's one iteration, met1 first (review D10)
   * - antenna
     - open
     - 2,166 nets; no diode reroute with the router's markers left
   * - slack
     - open
     - setup -12.45 ns at ss (4,492 endpoints) and -2.47 ns at tt; hold -2.65 ns at ss and -1.33 ns at ff, on scan
       data pins; output hold -1.66 ns on qdr_cal_ack, and -3.53 ns on pp_dret_data in shift; recovery -0.54 ns
       from mrst_n to the mclk reset synchronizer; removal -0.012 ns at ff
   * - clocks
     - open
     - port-register skew at ss 2.49 ns on mclk and 0.97 ns on xclk against 0.5; clock-pin slew to 244 ps at tt
   * - electrical
     - open
     - 23,550 slew and 3,023 capacitance misses at ss
   * - goals
     - open
     - the eight-hot-queue dequeue rate and the resume time, on the pending list
   * - drc, lvs
     - see below
     - run beside the rest

The project's own scripts on the routed database: the scan shift passes on all 14 chains (16,925 flops), the
four-state reset simulation finds every one of the 23 control outputs known in every cycle, and the clock script
measures at ss mclk 4.96 to 7.88 ns (skew 2.92), lclk 2.93 to 3.56 ns (skew 0.63) and xclk 3.28 to 4.31 ns
(skew 1.04), so the routed clock nets lose what the trees gained before routing, as in R10.

The routed timing, clock and electrical misses follow the wires drawn around the unrouted corridor, as in R10 but
smaller (setup -12.45 ns against -21.3 ns). The decks' figures are below.

.. code-block:: text

   OPEN  lvs          8 of 11 items passed, 1649 s
   OPEN  drc          3 of 26 items passed, 2773 s
   drc_violations 64534: m1.2 33,757, m2.2 15,628, m3.2 6,377, m1.7 5,398, ct.2 1,128, m2.7 719 first

LVS finds 1,043 shorted nets and 4,276 wires touching the SRAMs' inner met1, and the DRC deck 64,534 markers over
23 rules, against 870, 24,191 and 144,992 in R10. Both follow the router's unresolved shorts. The decks took 46 min
beside the rest of the run.

Not run here: mutants and coverage (CI runs them on the frozen RTL), a second router iteration, antenna repair,
metal fill and an ECO.
