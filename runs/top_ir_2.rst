.. ----------------------------------------------------------------------------
.. top_ir_2.rst  Top grid rebuilt from M7 to the bumps
.. ----------------------------------------------------------------------------

top_ir_2
========

The top's VDD drop in top_ir_1 was 4.31% against its 1.6% share. The
segment currents in that run's ir/VDD.current.csv showed where it sat. Each
slice's 38 mA entered the top at the middle of each of its 13 M6 supply
straps, as the drop solver draws a macro's current at the centre of each pin
shape. From there it ran 2 um along M6 to the nearest M7 strap (7.5 mV over
one 2.1 um piece carrying 3.8 mA), then up M7 and along the M8 straps, which
were 1.6 um wide and 50 um apart (13.5 mV over one 10.3 um piece carrying
5.2 mA). At sign-off's 0.38 to 0.40 ohm a square, M6 to M9 straps have
0.22 to 0.91 ohm/um, so both paths were far too long.

Changes
-------

Two changes went into this run. The grid is denser where the current
spreads, and the slice's current enters where the grid lands on it.

===============================  ===========================  ===========================
Item                             top_ir_1                     top_ir_2
===============================  ===========================  ===========================
M9 straps                        1.6 um, one a rail every     1.8 um, a pair every 5.6 um
                                 50 um
M8 straps                        1.6 um, one a rail every     1.8 um, a pair every 10 um
                                 50 um
M7 straps                        0.544 um, a pair every       unchanged
                                 10.8 um
Bumps                            on the crossings of M9 and   at the specification's grid,
                                 M8, from 11.08 um            VDD from 25 um, VSS from 50 um
Slice supply pins in its LEF     one shape a strap            each strap cut half-way
                                                              between the top's M7 straps
===============================  ===========================  ===========================

The deck allows no M8 or M9 wider than 2 um, so the mesh gets its
conductance from more straps, not wider ones. The bump positions now follow
the Wainfleet-POW Specification, section 5.1, which gives 120 VDD and 114 VSS
bumps. The east column of VSS bumps stands at the die's edge, and its pads
feed the straps on the die.

The cut pins follow the plan's split of the limit between the levels. The
slice's own run is fed at the points where the top's M7 straps land on its
M6 pins, so the top's run must draw the slice's current at those points
too. With one shape a strap, the solver had put it at the strap's centre,
where no M7 strap lands. The metal of the pins is unchanged, and the slice's
sign-off is not affected, since its own run never reads its LEF.

Two trials at the floorplan, with the slices' power alone and the same
solver and resistances outside the flow, separate the two changes. They
are trials, not sign-off figures.

==============================  ===============
Trial (VDD, slices only)        Worst drop
==============================  ===============
new mesh, whole pins            10.3 mV (1.64%)
new mesh, cut pins              0.80 mV (0.13%)
==============================  ===============

Result
------

The top was placed, routed and finished again on the new floorplan. The
router closed with no violation, and the flow's timing is +10.1 ps of
setup at SS and +6.3 ps of hold at FF. ``signoff run signoff/pow_top.toml
--only grid,macros,power,ir`` then gave the figures below.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 752 s
   PASS  macros       7 of 7 items passed, 933 s
   PASS  power        4 of 4 items passed, 1211 s
   FAIL  ir           2 of 3 items passed, 2031 s
           fail pending/*: nothing fails under the pending row pow_top:ir: remove the row
   figures: power_mw=229.37

=======  ==================  ==================  =====
Net      top_ir_1            top_ir_2            Limit
=======  ==================  ==================  =====
VDD      27.1 mV (4.31%)     3.69 mV (0.59%)     1.6%
VSS      not finished        3.91 mV (0.62%)     1.6%
=======  ==================  ==================  =====

Both rails now meet the top's share with room to spare, and the pending row
was removed. The worst drop is no longer over the slices but in the top's
own cells in the strips, at the east edge level with the column's middle
for VDD and at the west edge for VSS, where the crossbar and the ingress
are densest. The figures are estimates, because the SRAM power is assumed.

.. image:: img/top_ir_vdd_2.png

.. image:: img/top_ir_vss_2.png

The routed top on the new grid is below. M8 and M9 cover most of it.

.. image:: img/top_routed_2.png

Not checked in this run: every other sign-off group, which the whole run
that follows covers.
