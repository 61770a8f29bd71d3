Timpani-QLM integration notes
=============================

Timpani-QLM is delivered as a hard block with its supply pins on met4, signals on met1 to met4, and nothing on met5,
which belongs to the chip grid. The notes below are the assumptions that the block's constraints and sign-off rest
on, and the rules that the surrounding chip must keep.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
   * - south
     - QDR controller, mclk and its reset
     - qdr_*, mclk, mrst_n
   * - north
     - packet processor and scheduler, lclk and its reset, test
     - pp_*, lclk, lrst_n, tclk, test_mode, scan_en, scan_in, scan_out
   * - west
     - cell bus input, xclk and its reset
     - cb_in_valid, cb_in_data, xclk, xrst_n
   * - east
     - cell bus output
     - cb_out_valid, cb_out_data

Pins of one bus are placed in bit order. The cell bus enters on the west edge and leaves on the east edge at the same
height, so the neighbouring blocks can abut with straight wires.

Port drivers and loads
----------------------

The constraints assume that every input is driven by a sky130_fd_sc_hd__buf_4 and that every output drives 10 fF,
which stands for a short wire to a register of the neighbouring block. Port budgets count from the mean clock arrival
at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (min / max)
     - Output delay (min / max)
   * - qdr_*
     - mclk
     - 0.0 / 5.4 ns
     - 0.0 / 4.8 ns
   * - pp_*
     - lclk
     - 0.0 / 5.8 ns
     - 0.0 / 6.4 ns
   * - cb_*
     - xclk
     - 0.0 / 5.0 ns
     - 0.0 / 5.5 ns
   * - scan_in, scan_out
     - tclk in shift
     - 0.0 / 5.8 ns
     - 0.0 / 6.4 ns

The lclk outputs keep this budget except while a reset is asserted. An lrst_n finds the packet processor in reset
or shut down, and at an mrst_n five of the outputs fall asynchronously, as `Resets and grants`_ describes.

Clocks
------

mclk comes from the QDR controller, at half its memory clock, and may be stopped by the controller only after the
block has raised qdr_cal_ack. lclk may stop, high or low, after any rising edge and restart at any time, with no
pulse shorter than half its period. The lclk inputs are not sampled while it is stopped. xclk never stops, and its
insertion delay is built to 3.0 ns so that the cell bus registers match the neighbouring pipeline flops. tclk is used
only with test_mode at 1.

Resets and grants
-----------------

Each reset may be asserted at any time, alone or with the others, and may be released in any order. A domain must
not be reset again until its ports have become ready after its previous reset, because a level handshake cannot tell
the acknowledge of the first flush from that of the second. The packet processor must keep these rules:

- it drops every grant it holds when pp_core_ready falls, and when its own lclk domain is reset with lrst_n;
- it returns held grants with release fields before an orderly shutdown of its ports;
- it reads FREE_COUNT to find pointers lost across resets.

When mrst_n is asserted, pp_core_ready, pp_enq_ready, pp_dreq_ready, pp_grant_valid and pp_dret_valid fall at once,
asynchronously to lclk. The packet processor takes pp_core_ready through a synchronizer, and a transfer in the lclk
cycle in which it falls is void.

QDR controller
--------------

The controller returns read data exactly 4 mclk cycles after the read command, in order, and may return the old
contents for a read that follows a write to the same address by fewer than 8 cycles. It must accept commands for up
to 4 cycles after it raises qdr_cal_req, and it must not stop mclk before qdr_cal_ack is high.

Power
-----

The block's supply pins are its met4 straps (VDD and VSS, 1.6 um wide at a 55.2 um pitch). The chip grid's met5
straps are assumed horizontal every 180 um, with each VSS strap halfway between two VDD straps and the first VDD
strap 50.44 um above the block's south edge (a quarter pitch above its core), and the static IR drop of the block is
judged with the supply fed at every point where such a met5 strap crosses a met4 strap of its net. The block's share of the drop budget is 2.5% of each rail, and the chip's own drop adds to it.

Scan
----

Fourteen scan chains run from scan_in[i] to scan_out[i], each inside one clock domain (eleven on mclk, two on
lclk, one on xclk), and are shifted on tclk with
test_mode and scan_en at 1. In functional operation test_mode and scan_en must be 0.

Hand-off views
--------------

``make views`` writes the block's views into ``build/flow/handoff``, in one OpenROAD session for each mode and
corner, because a view written with several corners loaded takes the slow delays into the fast one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - timpani_qlm.gds
     - the layout streamed by ``make gds``
   * - timpani_qlm.lef
     - the abstract: outline, pins, and every layer the block uses (met1 to met4) obstructed around the pins
   * - timpani_qlm.v
     - the final netlist
   * - timpani_qlm.slow.spef, timpani_qlm.fast.spef
     - the parasitics of the final database
   * - timpani_qlm.func.sdc, timpani_qlm.shift.sdc
     - the block's constraints as loaded, for the netlist with its parasitics
   * - timpani_qlm.MODE.CORNER.lib
     - the Liberty timing model of the mode at the corner
   * - timpani_qlm.MODE.CORNER.early.lib
     - the same model with early clock-to-output arcs, read with ``read_liberty -min`` after it
   * - timpani_qlm.MODE.CORNER.sdc
     - the constraints that go with that model
   * - timpani_qlm.MODE.CORNER.ports
     - the block's own port timing in the same session: setup and hold slack of every input, late and early clock
       to output of every output (ns)

No SDC in the folder sources a file or names a path. The port budgets count from the clock arrival at one of the
block's port registers, which the block's SDC names as a reference pin. The model has no such pin, so the model's
SDC holds each budget plus that pin's arrival at the model's corner as a delay from the clock port. The arrival is
the late one for input setup and output hold, and the early one for the other two, as the block's own analysis uses
it. The model's SDC has no driving cells, because the model's input arcs already hold the delay of the assumed
sky130_fd_sc_hd__buf_4 into the block's port nets, and it leaves out the SRAM derate, which belongs inside the block.

The model is written by OpenROAD's ``write_timing_model``, which leaves the timing derates out of its arcs. On run
R32's database its setup and hold values were optimistic by up to 0.43 ns in func and 0.72 ns in shift at ss, and
with the derates removed from the block as well (func at ss), the model gave every input the block's setup and hold
slack to the picosecond. Each input's
setup and hold values are therefore raised by the change in its slack when the derates are removed, less the change
at its reference pin, which the model's SDC already holds. Clock-to-output arcs need no such step, since the top
level derates them as it derates the block's own cells.

``write_timing_model`` also removes the output loads, times each output without its load, and adds the load of
the top level again through the delay table of the output's driver. OpenSTA reduces the parasitics of a net once,
with the loads that the constraints set, and a later change of load does not reach the reduced net. The model's
arcs therefore held the 10 fF twice when the model was written with the constraints' loads in place.
flow/views.tcl sets the output loads to zero and reads the SPEF again before it writes the model, and the model's
arc at its own pin capacitance is then the block's unloaded arrival.

``write_timing_model`` writes late clock-to-output arcs only, and a top level that reads the model alone takes
them for the early figure as well. The early model is the same library with each clock-to-output table moved by
the port's early arrival less its late arrival, both taken without derates and loads as the late arc is. Output
hold at the top level is timed with it. Because those early arrivals come from the same analysis as the early
figures of the ports file, the trial's comparison of the early clock to output checks the early model's load
table, its derate and the model's SDC, and not the early arrivals themselves. Inputs bounded by ``set_max_delay
-ignore_clock_latency`` (the resets, and scan_in in func) cannot be timed with the model, since its arcs contain
the block's clock latency.

Both SPEF files are extracted with the kit's one rules file and the same settings, so they are the same, and the
corners differ only in their cell libraries.

Top-level trial
---------------

``make toplevel-trial`` tries the hand-off folder as a chip's top level would. scripts/toplevel_trial.tcl runs once
for each mode and corner and reads only the folder, the sky130hd platform views and the kit's Liberty for the
corner. The settings of the trial are these:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - margin of the die around the block
     - 203.32 um on each side (13 times 15.64 um, a whole number of tracks on met1 to met5)
   * - met5 straps
     - 3.2 um wide, VDD every 180 um from 50.44 um above the block's south edge, VSS 90 um above each VDD strap
   * - signal routing
     - met1 to met4
   * - tolerance on each port figure
     - 0.05 ns

In each session the trial checks the following, and any miss fails it:

- every file of the table above is present and not empty, no SDC sources or reads a file or names a path or a
  variable, no model SDC names a pin, cell or net inside the block, and the GDS begins with a GDSII header and holds
  the structure timpani_qlm;
- a top level with the block's ports as its own, written from the netlist's port declarations, links against the
  model and the LEF, and the LEF's signal pins are exactly the netlist's ports;
- the model and its early model, timed under the model's SDC, give every compared port the setup and hold slack,
  and the late and early clock to output, of the block's own ports file within the tolerance;
- with the block placed from its LEF, every signal pin lies on the edge that `Placement and pins`_ gives, and
  nothing of the block is on met5;
- the met5 straps lie where `Power`_ assumes them, and a via joins them at every crossing with a met4 supply pin of
  their net;
- the first block pin of each edge in name order is routed from a die pin on the same layer (met2 on the south and
  north edges, met3 on the west and east edges) without a router marker, and its wire reaches both pins.

Setup and hold are compared through slack, which differs from the setup and hold time by the same budget on both
sides. The tolerance is the hold uncertainty of every clock, because a larger error in the model could hide a hold
violation at the top level. The last line of the log is ``TOPLEVEL TRIAL PASSED`` or ``TOPLEVEL TRIAL FAILED``
with the number of problems and the first of them, and a failure exits with 1. The top-level netlist, database and
DEF, the router's markers and the table of port figures by bus (ports_MODE.CORNER.rpt) are written to
build/flow/toplevel_trial.

``make toplevel-trial-cases`` makes broken copies of the folder with the scripts in tests/cases/toplevel_trial and
requires the trial to fail on what each one broke.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Failure required
   * - pin_off_edge
     - qdr_cal_req moved 10 um into the block in the LEF
     - pin qdr_cal_req is off the block's edges
   * - sdc_sources
     - ``source /opt/signoff/sdc.tcl`` ahead of the model SDC for func at slow
     - timpani_qlm.func.slow.sdc:1 reads another file
   * - spef_missing
     - the fast corner's SPEF left out
     - timpani_qlm.fast.spef is missing

Run R52 built the folder from R51's routed database, with parasitics extracted for each corner, and the trial
passes in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup / hold, largest difference (ns)
     - Late / early clock to output, largest difference (ns)
   * - func, ss
     - +0.001 / +0.000
     - -0.048 / +0.018 (pp_dreq_ready)
   * - shift, ss
     - +0.001 / -0.000
     - -0.048 / +0.018 (pp_dreq_ready)
   * - func, ff
     - +0.001 / +0.000
     - -0.016 (pp_enq_ready) / +0.004
   * - shift, ff
     - +0.001 / -0.000
     - -0.016 (pp_enq_ready) / +0.004

713 inputs and 752 outputs in func, and 730 and 766 in shift, were compared, and the 31 ports under
``set_max_delay`` in func were left out. The late clock to output of pp_dreq_ready at ss lies 0.002 ns inside the
tolerance. Setup and hold agree because the model's values are corrected as described under `Hand-off views`_, so
that agreement checks the correction and the model's SDC rather than ``write_timing_model`` itself. In every session
both supply nets had 13 straps, with 369 crossings on VDD and 371 on VSS and a via at each, and the four nets
(mclk, lclk, cb_in_data[0], cb_out_data[0]) were routed without a marker. ``make toplevel-trial-cases`` passed,
each case failing on its own fault.

The trial does not check the following: the GDS against the LEF beyond its header and structure name, the
netlist beyond its port declarations, the SPEF files beyond their presence, the block SDCs with the netlist, the
top-level wires' parasitics (the model is timed with ideal top-level nets), antennas, DRC and LVS of the top level,
or any pin but the first of each edge for routing.
