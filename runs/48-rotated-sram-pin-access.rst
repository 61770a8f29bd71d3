R48 Pin access at the rotated head-cache SRAMs
=============================================

In R47 about 340 of the 1,009 router markers left after iteration 14 lay on the side edges of the four rotated
head-cache SRAMs, and they did not fall from one iteration to the next. Rotated, the macro's met4 data pins (``din0``,
``wmask0`` and ``addr0`` on one side, ``dout1`` on the other) lie across met4's preferred direction, 1.06 um deep and
0.38 um wide. Obstructions beside each pin start 0.62 um inside the edge, 0.6 um to either side of it. The router
reached most pins with a short vertical met4 stub from an access point 0.24 um inside the edge (a half track) and
placed the via to met3 one met3 track away, so the stub ran in front of those obstructions:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_core.u_head_cache.g_bank\[1\].u_high.u_macro net:u_core.u_head_cache.g_bank\[1\].u_high.macro_data\[2\]
           bbox = (1698.8600, 1711.7500) - (1699.0900, 1713.0800) on Layer met4

   - u_core.u_head_cache.g_bank\[1\].u_high.macro_data\[7\] ...
     + ROUTED met4 ( 1699240 1776500 ) ( * 1777110 0 )
     NEW met4 ( 1699240 1776500 ) ( 1700620 * )

Where the edge lay on a met4 track (the west edge of ``g_bank[1].u_high``, 1,282.94 um), the stub ran on that
track and overlapped the pin by only 0.15 um, which the router marks as ``NS Metal``.

One-macro probes
----------------

A cut of R45's global-route database keeps one macro, its 120 signal nets, the 129 cells on them and the supply
grid, and removes everything else. Detailed routing of that cut takes about five minutes at 3 threads and reproduces
the fault: 115 markers after 30 iterations, 33 on the west edge and 50 on the east edge of ``g_bank[1].u_high``
(MXR90, write port west, read port east). Each probe changed one thing on the cut and routed it again. The markers
elsewhere in the cut (about 30) are on the clock net where it reaches the other macros.

.. list-table::
   :header-rows: 1

   * - Probe on ``g_bank[1].u_high``
     - met4 track inside the west / east edge
     - Markers west / east
   * - R45's position
     - 0 (on the edge) / 0.24 (half track)
     - 33 / 50
   * - met4 blockages from each front obstruction out to the edge
     - 0 / 0.24
     - 29 / 74
   * - 0.76 um east
     - 0.16 / 0.08 (half track)
     - 46 / 0
   * - 0.34 um east
     - 0.12 / 0.12
     - 20 / 5
   * - one met4 track added 0.08 um inside each edge
     - 0.04 (half track) / 0.08
     - 33 / 0
   * - 0.30 um east, one track added 0.08 um inside the west edge
     - 0.08 / 0.08
     - 32 / 0
   * - the same and 0.07 um north, pin centres on met3 tracks
     - 0.08 / 0.08
     - 15 / 0
   * - ``g_bank[0].u_low`` (R90, read port west), the same rule
     - 0.08 / 0.08
     - 0 / 11

With a met4 track 0.08 um inside the edge and the pin centre on a met3 track, the router puts a via3 in the pin,
with no stub, and the read port's 32 pins are then clean on either edge and with either orientation. A track nearer
the edge gives too little overlap, and one deeper gives a stub too close to the obstructions (0.12 and 0.16 um
both fail). The macro is 452.76 met4 pitches wide, so only one of its two side edges can have a track of the regular
grid at that depth. The other edge gets one added track. Blockages do not help, because the router keeps its
access points and shorts the blockages instead.

The write-port edge keeps 11 to 15 markers a macro. Allowing vias in pins on met3 and met4
(``detailed_route -via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``) gave the same 45 markers, 15 on that edge. On that edge the pins are 2.04 um apart (``din0`` between the
unused ``dout0`` pins), and for about a third of them the router still places the via on the next met3 track and
reaches the pin with a 0.68 um stub, marked ``NS Metal``.

From left to right: ``din0[15]`` (west edge) and ``dout1[7]`` (east edge) of ``g_bank[1].u_high`` at R45's
position, then the same pins with the rule, in 5 um windows of the routed cuts (met3 green, met4 orange, via3 black,
the macro's obstructions grey). With the rule the read pin has its via3 in the pin, and the write pin still has its
stub to a via one met3 track up. Drawn by ``scripts/edge_png.py`` and ``scripts/join_png.py`` from the cuts' DEF.

.. image:: 48-pin-access.png

Fix
---

``flow/macros.tcl`` now places each rotated head-cache macro with its east edge 0.08 um past a met4 track, adds one
met4 track 0.08 um inside its west edge, and moves it by less than half a met3 pitch so that its pin centres lie on
met3 tracks. The floorplan of that commit gives 72.52, 677.88, 1,282.32 and 1,887.68 um for the west edges, at
y = 1,546.47 um, against 72.68 to 1,887.84 um at 1,546.40 um before.

Not run
-------

The change has not been through the full flow. The one-macro figures leave out the routing around the macro, so
the full design's count at these edges after a complete route is not known. R49 routed R45's database, which has
the old positions.
