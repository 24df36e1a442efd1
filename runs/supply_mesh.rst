Supply mesh
===========

The routed layout of RTL bcab5fe was fed at the supply bumps that sign-off
takes as its drop sources (16 um bumps, each rail on a 43.2 by 45 um grid
over its own M9 straps, the rails staggered so that neighbouring bumps are
28.8 um apart), and the flow's static drop analysis was run at the slow
corner (0.63 V) with the flow's own power estimate of 317 to 325 mW, the
register files at their Liberty power. The first grid, with the M8 and M9
mesh at a pitch of 21.6 um and four M5 straps over each macro, dropped far
beyond the budget of 3%::

   Net              : VDD
   Worstcase IR drop: 9.01e-02 V
   Percentage drop  : 14.30 %

The worst pins were the supply pins of the posterior macros in the north
row, and 45% of all supply pins dropped more than 3%. The grid was then
rebuilt in the same session in several forms and analyzed again.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst / average
     - VSS worst / average
   * - first grid
     - 90.1 / 19.2 mV
     - 110 / 23.7 mV
   * - straps on M6 and M7 as well
     - 45.5 / 15.6 mV
     - 52.5 / 18.3 mV
   * - M5 at 2.7 um, M6, M7, seven macro straps
     - 37.7 / 14.0 mV
     - 46.4 / 17.0 mV
   * - the same, M8 and M9 at 10.8 um
     - 20.8 / 7.5 mV
     - 29.4 / 9.1 mV
   * - M8 and M9 at 10.8 um, seven macro straps, nothing else changed
     - 27.5 / 8.6 mV
     - 39.3 / 10.7 mV
   * - the same with 2.0 um M8 and M9 straps
     - 24.5 / 7.0 mV
     - 33.2 / 8.6 mV
   * - the same, six rows of cuts in the M5 to M8 stacks
     - 23.6 / 9.7 mV
     - 34.3 / 11.4 mV
   * - the same, M8 and M9 at 7.2 um
     - 15.4 / 4.6 mV
     - 19.3 / 5.1 mV
   * - first grid, every M9 strap fed every 22.5 um (a bound, not a bump plan)
     - 75.0 / 9.6 mV
     - 88.9 / 10.5 mV
   * - M5 at 2.7 um, M6, M7, seven macro straps, fed as above
     - 17.9 / 5.6 mV
     - 25.7 / 6.1 mV

The worst drop sat at the macros, which four M5 straps fed too thinly, and
the rest followed the mesh and the spacing of the bumps more than the
straps below M8. Straps on M6 and M7 would also take tracks that the
specification keeps for signals, and M5 straps at 2.7 um left three router
violations beside the pins of two check macros that no repair cleared. The
grids that were routed keep the layers of the specification: M5 straps at
5.4 um, seven M5 straps over each macro, and a denser M8 and M9 mesh, on
whose straps the bumps of the first plan still stand.

The stacked vias from M5 to M8 had as many rows of cuts as the M8 strap is
wide, which left M6 landings 1.6 to 2.0 um tall. The layout deck allows
640 nm (M6.W.2), and sign-off's DRC counted 204 markers on the first grid
and 436 on the grid at 10.8 um in its sample windows. Six rows of cuts at
80 nm keep the landing under the limit, and the DRC run on the grid at
7.2 um found no M6.W.2 marker. The fewer cuts cost 3 to 5 mV of drop on
the mesh at 10.8 um.

Routed with the mesh at 7.2 um and six rows of cuts, the layout kept its
timing and routed clean (setup +27.1 ps at SS and hold +8.1 ps at FF by the
flow after its repair, no router violation, 29 gcell edges over the
adjusted capacity of the global route, all with free tracks). Its own drop
analysis read 13.9 mV (2.2%) on VDD and 19.9 mV (3.2%) on VSS at the slow
corner with 317 mW, where VSS has 24 bumps to the 28 of VDD. All eight of
sign-off's timing checks passed on it, with setup +38.0 ps (func, SS), hold
+7.8 ps (FF), 38 ps of clock skew and the port registers within 12.5 ps of
the mean arrival, and so did the structure and crossing checks. The layout
on the grid at 10.8 um had passed the same checks with setup +49.3 ps and
hold +7.6 ps. The mesh that was kept is the one at 5.4 um with 1.7 um
straps and seven rows of cuts, judged by the whole sign-off in the record
Supply grid fixes and the whole sign-off.

Not checked
-----------

Sign-off's drop check takes the typical corner (0.70 V), the power of the
workload run and 3 or 4 mW for each macro, and was not run here, so these
figures only rank the grids. The power of a real workload is likely below
the flow's estimate, whose macros alone draw 127 mW against the 81 mW of
the limits.
