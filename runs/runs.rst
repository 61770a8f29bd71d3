Runs
====

Each row is one flow run that decided something. WNS and TNS are setup figures at ss_100C_1v60 in ``func`` unless
the record says otherwise. Hold, overflow and DRC are given once the run reached the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - mclk WNS / TNS (ns)
     - lclk WNS (ns)
     - xclk WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells (placed)
     - Record
   * - R01
     - placement
     - -7.18 / -3356
     - +0.57
     - +2.18
     - not measured
     - not measured
     - not measured
     - 69,963
     - `R01 first placement <01-first-placement.rst>`_
   * - R02
     - clock tree, fourteen chains
     - -11.59 / -5879 (both corners)
     - see record
     - see record
     - +0.050 (margin 0.05)
     - not measured
     - not measured
     - 78,558 before hold repair, 3,788 hold buffers
     - `R02 clock tree <02-clock-tree.rst>`_
   * - R03
     - global route, 15 overflow iterations
     - -19.43 (both corners, global-route parasitics)
     - see R02
     - see R02
     - -4.03
     - 483,570 (met1 97.7%, met2 92.5%)
     - not routed
     - 82,233 nets
     - `R03 global route <03-global-route.rst>`_
   * - R04
     - placement of the landed RTL
     - -7.90 / -4570
     - -0.37
     - +2.21
     - not measured
     - not measured
     - not measured
     - 72,608
     - `R04 placement of the landed RTL <04-landed-placement.rst>`_
   * - R05
     - global route of the landed RTL, stopped in antenna repair
     - -26.12 (global-route parasitics, both corners)
     - see record
     - see record
     - -1.22
     - 362,570 (met1 74.0%, met2 74.7%)
     - not routed
     - 83,758 nets
     - `R05 clock tree and global route <05-landed-global-route.rst>`_
   * - R06
     - placement of the restructured RTL
     - -3.02 / -290
     - -0.04
     - +2.20
     - not measured
     - not measured
     - not measured
     - 77,015
     - `R06 placement of the restructured RTL <06-restructured-placement.rst>`_
   * - R07
     - clock tree and global route of the restructured RTL
     - -3.54 / -1211 after the tree; -12.62 at global route (both corners)
     - see record
     - see record
     - +0.050 after the tree; -1.17 at global route
     - 124,479 (met1 62.1%, met2 63.3%)
     - not routed
     - 84,210 after the tree, 4,470 of them hold buffers
     - `R07 clock tree and global route <07-restructured-backend.rst>`_
   * - R08
     - placement from a fresh clone in CI, take and member-pick stages
     - -2.11 / -509
     - +0.19
     - +2.20
     - not measured
     - not measured
     - not measured
     - 77,532
     - `R08 placement from a fresh clone <08-ci-placement.rst>`_
   * - R09
     - placement probes with a short global route
     - -1.89 to -6.11 after placement repair, by probe
     - not read
     - not read
     - not measured
     - 76,495 to 123,647 (3 iterations, by probe)
     - not routed
     - see record
     - `R09 placement probes against the bookkeeping hot spot <09-placement-congestion-probes.rst>`_
   * - R10
     - first full pass: clock trees, global route, two router iterations
     - -3.56 / -1318 after the tree; -11.51 at global route (both corners)
     - see record
     - see record
     - +0.050 after the tree; -0.92 at global route
     - 84,692 (met1 57.8%, met2 61.6%)
     - 917,651 router markers after iteration 0
     - 77,532 placed, 3,779 hold buffers
     - `R10 first full pass <10-first-full-pass.rst>`_
   * - R11
     - placement from a fresh clone in CI, pipelined read ports
     - -0.60 / -34
     - +1.17
     - +2.16
     - not measured
     - not measured
     - not measured
     - 83,127
     - `R11 placement of the pipelined read ports <11-integrated-placement.rst>`_
   * - R12
     - placement probes with a short global route, per-group row writes
     - -0.50 / -23 after the last step (4 threads)
     - +0.49
     - not read
     - not measured
     - 82,798 to 15,349 (3 iterations)
     - not routed
     - 85,763
     - `R12 congestion shares and the per-group row writes <12-congestion-shares.rst>`_
   * - R13
     - make signoff from a clean clone, stopped after the router's first iteration
     - -0.50 / -23 placed; -2.31 / -620 after the tree; -8.00 at global route
     - +0.49 placed
     - +2.39 placed
     - +0.050 after the tree; -0.61 at global route
     - 10,880 (met1 49.4%, met2 54.3%)
     - 413,068 router markers after iteration 0
     - 85,763 placed, 3,859 hold buffers
     - `R13 make signoff, stopped in detailed routing <13-make-signoff.rst>`_
   * - R14
     - full pass to GDS and sign-off, one-gate variant, the router capped at one iteration
     - -1.56 / -139 placed; -2.43 / -667 after the tree; -12.45 routed (ss)
     - +1.15 placed
     - +2.37 placed
     - +0.050 after the tree; -2.65 routed (ss)
     - 15,598 (met1 53.0%, met2 57.6%)
     - 497,434 router markers; 48,268 rule markers and 195,512 shorts in sign-off
     - 96,078 placed, 3,105 hold buffers
     - `R14 full pass with the new clock trees <14-full-pass.rst>`_
   * - R15
     - the frozen RTL with the new clock trees, through global route
     - -0.50 / -23 placed; -1.80 / -434 after the tree; -9.03 at global route
     - +0.49 placed
     - +2.39 placed
     - +0.050 after the tree; -1.63 at global route
     - 10,019 (met1 49.5%, met2 54.4%)
     - not routed
     - 85,763 placed, 2,805 hold buffers
     - `R15 the frozen RTL with the new clock trees <15-frozen-rtl-clock-trees.rst>`_
   * - R16
     - five placement probes (cell padding, routability mode, cell bus spread) with a short global route
     - -0.67 to -1.97 placed, against -0.50 for the flow's setting
     - -0.36 to +0.75 placed
     - not read
     - not measured
     - 10,428 to 58,542 on the short route, against 15,349
     - not routed
     - not read
     - `R16 placement probes against the overflow left <16-padding-routability-probes.rst>`_
   * - R17
     - make signoff on the frozen RTL from a clean clone to its end, the router capped at one iteration
     - -0.50 / -23 placed; -1.80 / -434 after the tree; -19.19 / -9,764 routed (ss)
     - +0.49 placed
     - +2.39 placed
     - +0.050 after the tree; -2.48 routed (ss), -3.45 in shift
     - 10,019 (met1 4,310, met2 1,492, met3 3,186, met4 1,031)
     - 414,641 router markers; 46,929 rule markers and 159,079 shorts in sign-off; 55,379 in the DRC deck
     - 85,763 placed, 2,805 hold buffers; 92,592 routed, utilization 53.4%
     - `R17 make signoff on the frozen RTL <17-make-signoff.rst>`_
   * - R18
     - the clock tree rework on the present RTL's CI placement (commit c9a02b3), through global route
     - -0.35 / -16 placed; -1.13 / -170 after the tree; -6.42 / -4,539 at global route
     - +0.24 placed
     - +2.38 placed
     - +0.050 after the tree; -0.27 at global route
     - 7,892 (8,113 with the old tree)
     - not routed
     - 85,560 placed, 1,204 hold buffers
     - `R18 clock tree rework on the present RTL <18-clock-tree-rework.rst>`_
   * - R19
     - make signoff on the row-enable RTL (commit 29115ad) from a clean clone, the router capped at one iteration
     - -0.60 / -42 placed; -1.67 / -281 after the tree; -13.07 / -5,630 at global route; -22.80 routed (ss)
     - +0.66 placed
     - +2.37 placed
     - +0.050 after the tree; -1.31 routed (ss), -2.18 output hold in shift
     - 11,076 (met1 4,806, met2 2,176, met3 2,962, met4 1,132)
     - 412,371 router markers; 50,660 markers in sign-off's router check
     - 86,335 placed, 1,402 hold buffers
     - `R19 make signoff on the row-enable RTL <19-make-signoff.rst>`_
   * - R20
     - the cell bus in three bands on R19's RTL, through global route (probe, 4 threads)
     - -1.76 / -123 placed; -2.18 / -418 after the tree; -6.34 / -6,100 at global route
     - +0.40 placed
     - +2.26 placed
     - +0.050 after the tree; -0.55 at global route
     - 7,401 (met1 4,047, met2 1,050, met3 1,774, met4 530)
     - not routed
     - 1,889 hold buffers
     - `R20 cell bus in three bands <20-cell-bus-bands.rst>`_
   * - R21
     - CI placement of the resume RTL with the rebuffer chains taken out (commit 4a2e90a)
     - -0.41 / -30 placed (-1.41 / -38 with the chains)
     - +0.31 placed
     - +2.37 placed
     - not measured
     - not measured
     - not measured
     - 85,843 placed
     - `R21 rebuffer chains taken out at placement <21-rebuffer-chains.rst>`_
   * - R22
     - the cell bus in three bands with the chain removal (commit a65c644, now main's floorplan), through global route
     - -0.41 / -10 placed; -1.26 / -185 after the tree; -13.48 / -14,278 at global route
     - +0.31 placed
     - +2.26 placed
     - +0.050 after the tree; -1.19 at global route
     - 2,718 (met1 1,119, met2 362, met3 962, met4 275)
     - not routed
     - 85,822 placed, 1,969 hold buffers
     - `R22 cell bus in three bands with the chains taken out <22-cell-bus-bands-chains.rst>`_
   * - R23
     - the fixed outline (commit a41f25c), through global route, with the worst paths' nets traced
     - -0.50 / -5 placed; -1.16 / -120 after the tree; -7.73 / -3,797 at global route
     - +0.33 placed
     - +2.27 placed
     - -1.07 after the tree (2 hold buffers, RSZ-0064); -2.41 at global route
     - 2,360 (met1 915, met2 287, met3 895, met4 263)
     - not routed
     - 85,853 placed
     - `R23 fixed outline through global route <23-fixed-outline-global-route.rst>`_
   * - R24
     - north strip 180 um and bus columns 120 um wide, through global route (dropped)
     - -1.07 / -15 placed; -3.73 / -1,915 at global route
     - -0.02 placed
     - +2.20 placed
     - +0.050 after the tree (2,219 hold buffers); -1.35 at global route
     - 3,174
     - not routed
     - see record
     - `R24 taller north strip <24-taller-north-strip.rst>`_
   * - R25, R26
     - bus stages at 0.12 and 0.88 of the width, R25 with 128 / 64 bits in the strips, through global route
       (dropped)
     - -0.71 and -0.47 placed; -9.20 and -7.73 at global route
     - +0.63 and +0.69 placed
     - +2.81 and +2.80 placed
     - -0.32 and -0.82 at global route
     - 4,950 and 5,844
     - not routed
     - see record
     - `R25 and R26 bus stages near the edges <25-bus-stages-outward.rst>`_
   * - R27
     - the mclk tree built from the registers up and tclk balanced (commit c35a2eb), after the tree on R23's
       placement
     - -1.24 / -126 after the tree
     - see record
     - see record
     - +0.050 after the tree (330 hold buffers)
     - not measured
     - not routed
     - R23's placement
     - `R27 clock tree structure <27-clock-tree-structure.rst>`_
   * - R28
     - the reworked tree with the free-pointer and parking RTL (commit 0670441, not on main), placement and tree;
       global route not ended after 80 minutes
     - -0.38 / -16 placed; -1.35 / -292 after the tree
     - +0.09 placed
     - +2.27 placed
     - +0.050 after the tree (390 hold buffers)
     - not ended
     - not routed
     - see record
     - `R28 changed RTL and reworked tree <28-closure-rtl-global-route.rst>`_
   * - R29
     - main's RTL with R27's tree (commit f2d65a5), global route; a first global route with the wide rule on 249
       nets was stopped when its overflow passes restarted
     - -0.565 / -26.7 placed; -1.80 / -262 after the tree; -10.67 / -7,160 at global route
     - +0.587 placed
     - +2.271 placed
     - +0.050 after the tree (570 hold buffers); -0.43 at global route
     - 7,325
     - not routed
     - 86,627
     - `R29 main's RTL through global route <29-main-global-route.rst>`_
   * - R30
     - the cloned-gate tree (commit 6afb69a) on R29's placement, global route
     - -1.22 / -338 after the tree; -11.41 / -5,170 at global route
     - see R29
     - see R29
     - +0.050 after the tree (446 hold buffers); -0.50 at global route
     - 8,156
     - not routed
     - R29's placement
     - `R30 and R31 cloned-gate tree and channel blockages <30-gate-clone-tree-and-channel-blockage.rst>`_
   * - R31
     - partial blockages over the north channels (not kept); detailed placement failed on 254 cells
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not legal
     - `R30 and R31 cloned-gate tree and channel blockages <30-gate-clone-tree-and-channel-blockage.rst>`_
   * - R32
     - main with the RTL batch and the cloned-gate tree (commit 7b42b57), global route
     - -0.451 / -11.6 placed; -1.09 / -112 after the tree; -6.54 / -10,053 at global route
     - -0.017 placed
     - +2.263 placed
     - +0.050 after the tree (368 hold buffers); -0.66 at global route
     - 17,989
     - not routed
     - 93,313
     - `R32 and R33 the batch through global route, taller north strip <32-batch-rtl-global-route.rst>`_
   * - R33
     - R32 with a north strip of 200 um (not kept), global route
     - -0.338 / -14.6 placed; -1.45 / -201 after the tree; -10.41 / -24,788 at global route
     - +0.397 placed
     - +2.280 placed
     - +0.050 after the tree (394 hold buffers); -0.75 at global route
     - 25,072
     - not routed
     - 93,500
     - `R32 and R33 the batch through global route, taller north strip <32-batch-rtl-global-route.rst>`_
   * - R34
     - nine placement probes with a short global route (channel blockages and rows, scan columns, capture registers, density 0.40, parked flags in the rows)
     - -0.300 to -0.717 placed, by probe
     - -0.326 to +0.411 placed
     - not read
     - not measured
     - 15,841 to 21,017 (3 iterations, by probe)
     - not routed
     - 92,967 to 94,645
     - `R34 to R36 north channels without logic, parked flags in the rows, wider mclk branch level <34-channel-rows-and-row-parking.rst>`_
   * - R35
     - the north channels without rows and the parked flags in the rows (commit 7584373), global route
     - -0.300 / -13.2 placed; -1.06 / -234 after the tree; -3.84 / -11,054 at global route
     - +0.200 placed
     - +2.256 placed
     - +0.050 after the tree (322 hold buffers); -0.63 at global route
     - 17,076
     - not routed
     - 94,645
     - `R34 to R36 north channels without logic, parked flags in the rows, wider mclk branch level <34-channel-rows-and-row-parking.rst>`_
   * - R36
     - R35's placement with the wider mclk branch level (not kept), global route
     - -0.72 / -201 after the tree; -3.91 / -9,755 at global route
     - R35's placement
     - R35's placement
     - +0.050 after the tree (326 hold buffers); -0.67 at global route
     - 16,363
     - not routed
     - 94,645
     - `R34 to R36 north channels without logic, parked flags in the rows, wider mclk branch level <34-channel-rows-and-row-parking.rst>`_
   * - R37
     - commit e368eef (R35's RTL and flow) from a clean build on a new host, global route
     - -0.300 / -13.2 placed; -1.06 / -234 after the tree; -3.84 / -11,054 at global route
     - +0.200 placed
     - +2.256 placed
     - +0.050 after the tree (322 hold buffers); -0.63 at global route
     - 17,076
     - not routed
     - 94,645
     - `R37 to R41 broadcast selects, stored window matches and the bus bands <37-broadcast-selects-and-bus-bands.rst>`_
   * - R38
     - the prefetcher's class registers copied for each group (RTL), global route
     - -0.284 / -16.0 placed; -1.62 / -221 after the tree; -2.72 / -2,305 at global route
     - -0.010 placed
     - +2.271 placed
     - +0.050 after the tree (343 hold buffers); -0.31 at global route
     - 5,282
     - not routed
     - 95,283
     - `R37 to R41 broadcast selects, stored window matches and the bus bands <37-broadcast-selects-and-bus-bands.rst>`_
   * - R39
     - R38 with the stored write-window matches (RTL), global route
     - -0.902 / -25.5 placed; -1.30 / -298 after the tree; -6.85 / -9,130 at global route
     - -0.131 placed
     - +2.270 placed
     - +0.050 after the tree (334 hold buffers); -0.28 at global route
     - 5,353
     - not routed
     - 94,318
     - `R37 to R41 broadcast selects, stored window matches and the bus bands <37-broadcast-selects-and-bus-bands.rst>`_
   * - R40
     - R39 with 200 cell bus bits in the south strip, global route with repair on its parasitics
     - -1.474 / -15.6 placed; -2.03 / -261 after the tree; -4.62 / -5,695 at global route
     - -0.062 placed
     - +2.160 placed
     - +0.051 after the tree (337 hold buffers); -0.83 at global route
     - 2,837
     - not routed
     - 94,241
     - `R37 to R41 broadcast selects, stored window matches and the bus bands <37-broadcast-selects-and-bus-bands.rst>`_
   * - R41
     - R40 with 48 cell bus bits in the north strip, global route (stopped before the repair)
     - -0.193 / -5.2 placed; -1.08 / -189 after the tree; -3.37 / -2,166 at global route
     - +0.145 placed
     - +2.146 placed
     - +0.050 after the tree (259 hold buffers); -0.19 at global route
     - 1,895
     - not routed
     - 94,300
     - `R37 to R41 broadcast selects, stored window matches and the bus bands <37-broadcast-selects-and-bus-bands.rst>`_
   * - R42
     - placement probes on R41's floorplan with a short global route (densities 0.48 and 0.51, routability mode,
       blockages over the south strip), and R41's tree database routed with 50 overflow iterations
     - see record
     - see record
     - see record
     - not measured
     - 968 to 19,582 in the short routes; 2,098 with 50 iterations
     - not routed
     - see record
     - `R42 to R45 south strip kept free of logic, routability mode and the bus registers' lanes <42-south-strip-keepout.rst>`_
   * - R43
     - the south strip blocked during global placement and routability mode, global route (repair stopped in its
       reroute)
     - -1.194 / -15.0 placed; -2.61 / -325 after the tree; -4.68 / -1,713 at global route
     - +0.367 placed
     - +2.155 placed
     - +0.050 after the tree (450 hold buffers); -0.52 at global route
     - 393
     - not routed
     - 96,192
     - `R42 to R45 south strip kept free of logic, routability mode and the bus registers' lanes <42-south-strip-keepout.rst>`_
   * - R44
     - R43 with bus columns 100 um wide, global route (stopped in the repair)
     - -0.378 / -22.4 placed; -2.67 / -492 after the tree; -3.47 / -1,890 at global route
     - +0.654 placed
     - +2.147 placed
     - +0.050 after the tree (360 hold buffers); -0.09 at global route
     - 560
     - not routed
     - 96,301
     - `R42 to R45 south strip kept free of logic, routability mode and the bus registers' lanes <42-south-strip-keepout.rst>`_
   * - R45
     - R44 with the bus registers in three lanes (commit f243608, CI's placement), global route
     - -0.956 / -80.2 placed; -2.21 / -551 after the tree; -3.28 / -1,788 at global route, -1.27 / -96 after its
       repair
     - +0.512 placed
     - +2.088 placed
     - +0.050 after the tree (290 hold buffers); -0.21 at global route, -0.18 after its repair
     - 423
     - not routed
     - 96,161
     - `R42 to R45 south strip kept free of logic, routability mode and the bus registers' lanes <42-south-strip-keepout.rst>`_
   * - R46
     - R45 with the south macros' top edges on a route tile line and 24 bus bits through the north strip, global
       route (repair left out)
     - -1.470 / -44.3 placed; -1.67 / -261 after the tree; -13.10 / -1,307 at global route
     - +0.021 placed
     - +2.101 placed
     - +0.050 after the tree (450 hold buffers); -0.11 at global route
     - 859
     - not routed
     - 95,965
     - `R46 SRAM edges against the route tiles, and a narrower north band of the cell bus <46-tile-edges-and-north-band.rst>`_
   * - R47
     - detailed routing of R45's global-route database (commit f243608), 12 threads, stopped at iteration 16
     - -1.27 / -96 at global route (R45); not timed after routing
     - not timed after routing
     - not timed after routing
     - -0.18 at global route (R45)
     - 423 (R45)
     - 894 router markers (215,760 after the first pass)
     - 96,161
     - `R47 detailed routing of R45's global-route database <47-detailed-route.rst>`_
   * - R48
     - one-macro cuts of R45's global-route database, detailed routing at 3 threads, eight probes
     - not timed
     - not timed
     - not timed
     - not timed
     - 423 (R45)
     - 115 markers in the cut of ``g_bank[1].u_high`` (83 at its side edges); 45 with the pin-access rule (15 at its
       edges)
     - 129 in the cut
     - `R48 pin access at the rotated head-cache SRAMs <48-rotated-sram-pin-access.rst>`_
   * - R49
     - detailed routing of R45's global-route database capped at iteration 12 (12 threads), then the ECO round
       with one router iteration, which stopped at DRT-0352 after diode repair
     - -1.826 / -724 routed and extracted, worst over slow and fast, before the ECO repair
     - see record
     - see record
     - -0.269 routed, before the ECO repair
     - 423 (R45)
     - 1,359 router markers (818 corridor, 346 at the head-cache edges, 183 south strip)
     - 96,161 (458 added by the ECO repair)
     - `R49 capped detailed route of R45's database, and the ECO round on it <49-capped-route-and-eco.rst>`_
   * - R50
     - global route of R48's north row with the row-end taps (commit 6470bd4), not routed
     - -0.894 / -12.7 placed
     - -0.156 placed
     - +2.098 placed
     - not measured
     - 1,086 in 701 tiles, repair on global-route parasitics left out
     - not routed
     - 96,057
     - `R50 global route with R48's north row and the row-end taps <50-north-row-rule-global-route.rst>`_
   * - R51
     - the batch of port repairs (commit 36036b3) through global route, then detailed routing capped at iteration 10
       (12 threads), routed database written
     - -1.313 / -97.8 placed; -9.546 / -4,635 routed and extracted, before any repair
     - +0.085 placed
     - +2.044 placed
     - +0.050 after the tree; -0.420 (slow) and -0.531 (fast) routed
     - 933, 570 tiles in the report, repair on global-route parasitics left out
     - 6,374 router markers (5,553 corridor, 253 at the head-cache edges); 2,327 nets over the antenna ratio
     - 98,271
     - `R51 the batch of port repairs through the flow, to a capped detailed route <51-port-repairs-layout.rst>`_
   * - R52
     - R51's routed database through the ECO stage (round left out above 1,000 markers), GDS, hand-off views, the
       project's scripts and a whole sign-off run
     - -10.967 / -6,490 routed, with 5% OCV (signoff)
     - -3.164 routed (signoff)
     - +0.476 routed (signoff)
     - -0.393 (ss, func), -1.114 (ss, shift), -0.270 (ff)
     - 933 (R51)
     - 2,610 kit DRC markers over 12 rules; 338 LVS short groups; 2,327 nets over the antenna ratio
     - 98,271 (the round's 1,403 additions were not kept)
     - `R52 the batch of port repairs from R51's routed database to GDS, hand-off views and sign-off <52-handoff-and-signoff.rst>`_
   * - R53
     - floorplan of commit d945258, the kit's BEOL DRC deck on its GDS
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 0 markers (78 at the SRAM supply joins before, as in R52)
     - not placed
     - `R53 grid cuts and met3 gaps at the SRAM supply joins <53-grid-via-spacing.rst>`_
