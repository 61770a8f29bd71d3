R10 first full pass: clock trees, routing, GDS and the full sign-off run
========================================================================

The R08 netlist (commit 67283bd) taken through the whole flow in ``build/flow`` at commit f308a25's flow:
``make place`` and ``make global-route`` at 4 threads, then ``ROUTE_END_ITERATION=1 make route`` at 12 threads,
``make gds views`` and ``signoff run signoff/timpani_qlm.toml --record``. Placement repeated R08 to the last
digit (mclk -2.108 ns, TNS -509.32 ns).

Clock and reset trees
---------------------

The clock-tree stage took 616 s. Latencies are at ss_100C_1v60 with placement parasitics.

.. code-block:: text

   reset tree: mclk_reset_n            5309 registers,  341 buffers
   clock tree: mclk   12871 registers,  1946 buffers, 14 beside the root gate
   clock tree: lclk    1923 registers,   421 buffers, 0 beside the root gate
   clock tree: xclk    1060 registers,   114 buffers, 0 beside the root gate
   mclk: 12857 registers, latency at slow 4.631 to 6.545 ns, mean 5.288 ns
   lclk: 1923 registers, latency at slow 3.329 to 4.214 ns, mean 3.763 ns
   xclk: 1060 registers, latency at slow 2.900 to 3.310 ns, mean 3.257 ns
   [INFO RSZ-0046] Found 2226 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3779 hold buffers.
   worst slack max -3.556
   worst slack min 0.050

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            838263        484344           57.78%            12 /  1 / 35734
   met2            846830        521733           61.61%             2 / 10 / 23119
   met3            669887        365969           54.63%             7 /  2 / 17953
   met4            459780        189332           41.18%             1 /  7 / 7886
   Total          2814760       1561378           55.47%            22 / 20 / 84692
   [INFO GRT-0303] Global routing runtime = 00:30:59
   worst slack max -11.514
   worst slack min -0.924

Pin access took 15 minutes and global routing 31. The overflow is 32% below R07's (124,479), which matches the
short probes of R09, and the hot spot is where R07 and R09 put it, over the bookkeeping rows left of the core's
centre (`10-global-route-congestion.png <10-global-route-congestion.png>`_). Setup slack with global-route
parasitics (-11.5 ns) is set by the detours through that region.

Detailed route
--------------

With 84,692 tracks of global-route overflow left, the router was capped for this pass
(``ROUTE_END_ITERATION=1``, which runs iterations 0 and 1; the flow's setting is now 1 as well). Iteration 0 took 65 minutes at 12 threads and 7.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 917651.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0   1289      0     41      0    880      0     54      0
   Metal Spacing        0      0  51459      0  29823      0  13507      0   2735
   Min Hole             0      0    107      0      3      0      0      0      0
   NS Metal             0      0     39      0      0      0      0      0    157
   Recheck            100      0   6942      0   4790      0   3679      0   1612
   Short                0     13 419071   2345 244467   1052 100552   1473  31461
   Total wire length = 11169027 um.

Nine tenths of the markers are shorts, most of them on met1 and met2 in the hot spot, where the demand that
global routing could not place is now drawn over other nets. Iteration 1 took 76 minutes and raised the count,
as a router does when rip-up and reroute has no free tracks to move into, so further iterations were not worth
their hour each:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1152564.
   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0  85215      0  50230      0  20496      0   2457
   Short                0 574630   1398 307267    578  83330    578  23460
   [INFO ANT-0002] Found 2314 net violations.
   [INFO ANT-0001] Found 3507 pin violations.
   route: done in 8966.5 s

With that many markers the route stage skipped its antenna reroute (limit ``antenna_route_violations_max``),
placed 338,242 filler cells and wrote the database. The GDS streamed with KLayout in 29 s (251 MB).

.. image:: 10-routed-layout.png

The routed layout (met2 magenta, met3 green, met4 orange, cell outlines grey) shows the wiring piled over the core's
centre between the head-cache row (north) and the state SRAMs (south).

Sign-off run
------------

The sign-off command ran on this database from a checkout of commit 2cdb566 (the R08 RTL, the flow above), in
two parts so that the decks could start as soon as the GDS was written: every check but drc and lvs with
``--record`` (34 minutes), and ``--only drc,lvs`` beside it. ``runs/signoff.csv`` is the file that the first part
wrote. Its verdict:

.. code-block:: text

   SIGNOFF FAIL timpani_qlm (not signed off): 20 passed; failed: routing, antenna, ir, slack, clocks,
   electrical; open: goals; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs
   FAIL  lvs          8 of 11 items passed, 1558 s
   FAIL  drc          3 of 22 items passed, 2772 s

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - lock, design, bench, coverage, mutants, size
     - pass
     - every run passes, 98.8% lines, 26 of 30 mutants, 69,875 cells after synthesis
   * - gatesim
     - pass
     - every run, the stop and restart test included, on the synthesized and the routed netlist
   * - equiv, rtl, structure, crossings
     - pass
     - the routed netlist equals the synthesized one and the RTL with scan held off
   * - placement, macros, grid, power, parasitics, corners
     - pass
     - 161.7 mW on the workload (SRAMs at the 5 mW that the limits assume)
   * - sdc, constrained, exceptions
     - pass
     - 18 exceptions, each with its reason
   * - routing
     - fail
     - the router's markers, shorts on met1 and met2 first, over the overflowed region
   * - antenna
     - fail
     - 2,314 nets; no diode reroute was made with the router's markers left
   * - slack
     - fail
     - setup -21.3 ns and recovery -8.9 ns at ss, hold -1.09 ns at ss and -0.50 ns at ff, removal -2.09 ns in shift
       on the mclk reset synchronizer; shift setup passes at every corner
   * - clocks
     - fail
     - port-register skew 1.35 ns on mclk and 1.13 ns on xclk against 0.5, clock-pin slew to 2.17 ns
   * - electrical
     - fail
     - 19,671 slew and 2,558 capacitance misses at ss
   * - ir
     - error, then pass
     - two feed points in the configuration, made on an earlier die, lay on no strap of this layout; with the
       points generated again from this database (``scripts/power_sources.tcl``), ``--only ir`` passed with a drop
       of 0.61% (11 mV) at 758 points
   * - goals
     - open
     - the eight-hot-queue dequeue rate and the resume time, both on the pending list
   * - lvs
     - fail
     - 870 shorted nets and 24,191 wires touching the SRAMs' inner met1
   * - drc
     - fail
     - 144,992 markers over 19 rules in 46 minutes, first m1.2 (64,276), m2.2 (39,920), m1.7 (15,562) and m3.2
       (12,734); the GDS matches the database (no missing shape or cell)

The misses are consequences of the unrouted hot spot. Wires that global routing could not place were drawn over
other nets or around the SRAM row, so every net through that region is long or shorted. A reset-tree buffer on the
worst recovery path takes 9.3 ns there, clock branches through it reach 2 ns of slew, and the mask pins of the
head-cache SRAMs on its edge see 27 ns. The logic checks, gatesim and the power figure do not depend on the
routing and pass.

Own scripts on the routed database
----------------------------------

.. code-block:: text

   clock tree at slow, timpani_qlm.odb, timpani_qlm.slow.spef
   clock   sinks        min        max       skew       mean     target
   mclk    12871      5.777      8.082      2.305      6.949     <= 3.5
   lclk     1923      3.572      4.843      1.272      4.152     <= 3.5
   xclk     1060      4.397      5.656      1.259      5.192        3.0
   utilization 46.0% (cells after synthesis and macros over the core), planned 46.0%
   CLOCK CHECK FAILED: 6 misses at slow
   CLOCK CHECK FAILED: 2 misses at fast (mclk skew 1.50 ns, xclk skew 0.85 ns)

   SCAN SIM PASSED: 14 chains, 15840 flops
   scan-sim-bad: fails on chain 4 as it must
   RESET SIM FAILED: 1 control outputs unknown, first scan_out[3] at 96.0 ns

xclk met its insertion target with placement parasitics (mean 3.26 ns) and misses it routed (5.19 ns), because its
branches cross the overflowed region too. The scan tracer first stopped at a dlygate4sd3 that hold repair had put
on chain 0, and read the clocks of three chains as reaching no port through the trees' delay cells; it now follows
delay cells, and all 14 chains shift. The reset simulation fails on scan_out[3]: chain 3 ends on
u_core.u_book.enqueue_hits[1], which has a reset but takes its next value from queue numbers that unreset storage
leaves unknown in a four-state simulation, so the chain-end rule of the stitcher must also require an input that
is known after reset. ``make reset-sim-bad`` failed as it must (nine unknown outputs).

Not done in this pass: metal fill, the antenna reroute, an ECO round (nothing to gain on this routing), and
``make signoff`` from a clean checkout in one command, so its run time is still unknown; the stages here took
2 h 30 min for routing, 30 s for the GDS, 9 min for the views, 34 min for the sign-off run and 46 min for the decks beside it.
