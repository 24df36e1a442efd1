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
   * - the same with 2.0 um M8 and M9 straps (chosen)
     - 24.5 / 7.0 mV
     - 33.2 / 8.6 mV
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
chosen grid keeps the layers of the specification: M5 straps at 5.4 um,
seven M5 straps over each macro, and the M8 and M9 mesh of 2.0 um straps
at 10.8 um, so the bumps of the first plan still stand on straps of their
rail.

Routed with the chosen grid, the layout kept its timing and routed clean
(setup +34.0 ps at SS and hold +8.0 ps at FF by the flow after its repair,
no router violation), with 64 gcell edges over the adjusted capacity of
the global route against 28 before, all with free tracks. Its own drop
analysis read 21.0 mV (3.3%) on VDD and 29.5 mV (4.7%) on VSS at the slow
corner, where VSS has 24 bumps to the 28 of VDD. Sign-off's timing checks
all passed on it, with setup +49.3 ps (func, SS) and hold +7.6 ps (FF),
and so did its structure and crossing checks and the early checks of the
placement.

Not checked
-----------

Sign-off's drop check takes the typical corner (0.70 V), the power of the
workload run and 3 or 4 mW for each macro, and was not run here, so these
figures only rank the grids. The power of a real workload is likely below
the flow's estimate, whose macros alone draw 127 mW against the 81 mW of
the limits.
