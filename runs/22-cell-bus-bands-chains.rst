R22 cell bus in three bands with the rebuffer chains taken out, through global route
====================================================================================

Run R20's bands took a third off the global-route overflow but placed mclk at -1.76 ns. Its worst path held 22
buf_1 rebuffers in series (4.6 ns), the artifact that run R21 removes at placement. This run repeats R20's bands on
main's RTL and flow of commit a65c644, which has that removal, at 4 threads through global route.

.. list-table::
   :header-rows: 1

   * - At ss
     - R19, bus in the corridor (commit 29115ad)
     - R20, bands (29115ad's RTL)
     - R22, bands and chain removal (a65c644)
   * - placed mclk WNS / TNS
     - -0.595 / -41.5 ns
     - -1.763 / -123.4 ns
     - -0.411 / -10.1 ns
   * - placed lclk / xclk WNS
     - +0.656 / +2.374 ns
     - +0.399 / +2.261 ns
     - +0.310 / +2.263 ns
   * - mclk latency after the tree (mean)
     - 3.524 to 4.016 ns (3.750)
     - 3.617 to 4.115 ns (3.893)
     - 3.601 to 4.099 ns (3.842)
   * - lclk / xclk latency after the tree
     - 2.261 to 2.695 / 2.936 to 3.150 ns
     - 2.542 to 2.870 / 2.986 to 3.293 ns
     - 2.190 to 2.610 / 2.991 to 3.272 ns
   * - setup after the tree, worst / total; hold buffers
     - -1.666 / -281 ns; 1,402
     - -2.181 / -418 ns; 1,889
     - -1.260 / -185 ns; 1,969
   * - global route overflow, met1 / met2 / met3 / met4
     - 11,076: 4,806 / 2,176 / 2,962 / 1,132
     - 7,401: 4,047 / 1,050 / 1,774 / 530
     - 2,718: 1,119 / 362 / 962 / 275
   * - setup / hold with global-route parasitics
     - -13.07 / -5,630 ns; -0.86 ns
     - -6.34 / -6,100 ns; -0.55 ns
     - -13.48 / -14,278 ns; -1.19 ns
   * - nets over the antenna ratio at global route
     - 2,160
     - 2,283
     - 2,146

.. code-block:: text

   place: 48 rebuffers drive only another rebuffer
   place: 1 rebuffers drive only another rebuffer after the second repair
   [INFO GRT-0096] Final congestion report:
   Total          2919878       1383034           47.37%             8 /  8 / 2718

The overflow falls to a quarter of R19's. What is left (summed over layers, full red at 5 tracks a tile) lies in
the north strip over the east head-cache channel, where the high band meets the lclk FIFO logic and the pp_ pins,
and in thin columns of the corridor's logic:

.. image:: 22-global-route-congestion.png

R19 and R22 differ in the RTL of commit 5bf303d and in the chain removal as well as in the bands, so this run does
not say how much of the fall each gives. R20 against R19, with the same RTL and flow, credits the bands with a
third. The setup total with global-route parasitics is worse than R19's although the overflow is lower, which was
not traced. The bands are taken to main, where the placement is the one of this run. Not done: detailed routing of
this layout, and a floorplan with a taller north strip for the high band.
