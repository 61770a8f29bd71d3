R53 Grid cuts and met3 gaps at the SRAM supply joins
====================================================

R52's DRC found 78 markers that the router did not make, at six met4 straps beside the south macros (x = 18, 46,
570, 598, 1,122 and 1,150 um):

.. code-block:: text

   via3.1_b : maximum length of via3 : 0.2um     48   y = 185 to 188 um
   via3.2   : min. via3 spacing : 0.2um          24   y = 185 to 188 um
   m3.2     : min. m3 spacing : 0.3um             6   y = 590 to 593 um

``flow/sram_supply.tcl`` joins each SRAM ring side to the nearest core strap with a met3 bar and an array of
M3M4_PR cuts on the strap. ``pdngen`` runs first and puts a via stack from every rail to each strap, whose via3
row (four cuts, 1.6 x 0.48 um) lies inside some bars. The bar's own cuts at y = 187.56 um sat 0.02 um from the
stack's cuts at 187.58 um, so the two merged into cuts 0.22 um long or stood 0.18 um apart. At the macros' top
ends, a stack's met3 pad began 0.015 um above the bar's edge, which left a slit under the met3 spacing.

Commits 064671b and d945258 keep each bar cut at least the cut spacing (0.2 um) from the grid's via3 cuts on that
strap, and join a grid pad that ends within the met3 spacing of a bar to the bar. Run on the floorplan database
of the branch (``make floorplan``, then its DEF streamed with ``flow/stream.py`` and the kit's deck run with
``feol=0 beol=1``), before and after:

.. list-table::
   :header-rows: 1

   * - Floorplan database
     - via3.1_b
     - via3.2
     - m3.2
     - Other BEOL rules
   * - before (R51's, commit 36036b3)
     - 48
     - 24
     - 6
     - 0
   * - after (commit d945258)
     - 0
     - 0
     - 0
     - 0

Both databases report every shape of VDD and VSS connected. The fix changes the floorplan stage, so it has not been
through placement, routing or a whole sign-off run, and R52's layout still holds these 78 markers.
