Views check of the 1.1 GHz grade: model load points
===================================================

The release run of 150c202 (release 1.3) failed the grade's views check on
one item, and ``make views-check`` on the same layout in the working tree
(the same DEF) gave the same figures::

    MISS shift slow model hold scan_out[9]: model slack 227.8 ps, block 228.8 ps

Cause
-----

The model and the routed block were timed by hand under the check's own
shift constraints at SS, with the load on ``scan_out[9]`` stepped. The
model's pin has 11.0 fF of its own wire, and its table points are 11.0,
23.04, 46.08 and 92.16 fF of total load.

.. list-table::
   :header-rows: 1

   * - load set at the port (fF)
     - total (fF)
     - model hold slack (ps)
     - block hold slack (ps)
     - model minus block (ps)
   * - 0
     - 11.0
     - 214.976
     - 214.978
     - 0.00
   * - 5 (integration load)
     - 16.0
     - 227.809
     - 228.818
     - -1.01
   * - 6.04
     - 17.0
     - 230.176
     - 231.086
     - -0.91
   * - 12.04
     - 23.04
     - 243.831
     - 243.830
     - 0.00
   * - 20
     - 31.0
     - 258.702
     - 259.357
     - -0.66

The model equals the block at its own points and is off only between them,
where a top interpolates linearly. The block's path ends in an inverter
(``rebuffer22554``, INVx2) that drives the port through 11.6 ps of wire,
and its delay against load bends enough over the 12 fF interval to leave
1.0 ps in the middle. Setup reads the other way (model 0.9 ps optimistic
at the same load). Nothing in the layout or the constraints is wrong, and
no other port came near the bar. In release 1.2's run the grade's largest
gap was 0.6 ps (``scan_out[5]``, shift hold at SS).

Timed without derates, the block gives the model's early tables exactly
(within 0.01 ps at most points, 0.15 ps at worst) at every clock slew and
load point, and the late tables a constant 0.2 to 0.6 ps lower for each
table, which is the writer's own margin and was kept.

Fix
---

The grade's view rules now give each model the midpoint of every load
interval of its clock-to-output delay and slew tables. After the model's
session, ``flow/fast/model_points.tcl`` times every output of the routed
block at the model's points and at the midpoints for every clock slew of
the tables, and ``flow/fast/model_points.py`` writes the model again with
the midpoints, each the block's value plus the model-minus-block difference
taken linearly from its two neighbours. It stops if that difference varies
by more than 0.25 ps over a table's own points, and it is first run on a
measurement with one of the model's points moved by 1 ps, which it must
refuse. The shared view rule calls the step only when the grade's build
sets it, so the 1.0 GHz views are written as before (``make -n`` of a view
rule is unchanged and ``make frozen-inputs`` passes).

Result
------

On the same routed layout (working tree on top of 3046499, views written
again with ``make layout-views views-check`` of the grade, then
``integration-trial``):

.. list-table::
   :header-rows: 1

   * - model against block (ps)
     - written model
     - with midpoints
   * - shift slow hold, ``scan_out[9]``
     - -1.0 (miss)
     - -0.3
   * - shift slow setup, range
     - -0.6 to +0.9
     - -0.6 to +0.1
   * - shift fast hold, range
     - -0.6 to 0.0
     - -0.4 to 0.0
   * - func slow setup, range
     - -0.5 to 0.0
     - -0.6 to 0.0
   * - func slow hold, range
     - -0.3 to 0.0
     - -0.2 to 0.0

::

    model points: 952 tables of 119 outputs rewritten with 448 new templates; model minus block at the model's points varies by at most 0.147 ps (out_data[3] rise_transition); largest change at a midpoint against the linear value 2.66 ps (scan_out[4] rise_transition at slew 0 load 34.56)
    VIEWS CHECK PASS
    integration trial: PASS in 7 s, 0 drc markers, 0 unrouted, 0 open, func slow worst setup 51.7 ps hold 25.2 ps, func fast worst setup 196.3 ps hold 5.1 ps, shift slow worst setup 874.8 ps hold 30.8 ps, shift fast worst setup 897.1 ps hold 9.2 ps

The first line is the shift model at SS; the functional one at SS reads the
same, and the two FF models vary by at most 0.010 ps at their points. The
integration trial's figures equal the release run's. The check's bar of
1 ps is unchanged.

Not done
--------

Input ports' setup and hold arcs were not refined, since they depend on
the slews at the port and the clock, not on a load, and every input stayed
within the check's bar. A top whose load lies far from every table point of an output can
still see an interpolation error, now at about a quarter of the former
size. The release run of cf7a33a, which carries this step, gave the same
model figures and passed the views check (``runs/release_1_3.rst``).
