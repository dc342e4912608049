.. ----------------------------------------------------------------------------
.. views_6.rst  The cause of the scan group's view difference
.. ----------------------------------------------------------------------------

views_6
=======

views_5 left the top's views 7.7 ps (SS) and 6.1 ps (FF) below sign-off on
the scan group's setup arc, and the cause untraced. This run traces it on the
layout of commit 2c76496, rebuilt from an empty build folder by the release
run signoff_all_6 (same RTL, constraints and flow as 7398a14). ``make views``
ran on a copy of that build, and the comparison used that run's top slack
tables, with the commands of views_2.

The comparison gave views_5's figures again: the same reference arrivals
(clk 684.0 and 784.4 ps at SS, 411.5 and 466.1 ps at FF), 13 of 14 group arcs
within 5 ps at each corner, the scan group's setup arc at scan_in[9] 7.7 ps
(SS) and 6.1 ps (FF) below sign-off, and the largest single-port differences
at prs0_desc[14] and prs1_desc[8] as before.

Cause
-----

Of the top's 1,393 signal ports, four have more than 20 um of wire between
the pin and the first cell: scan_in[0] (35.9 um), scan_in[14] (29.9 um),
scan_in[8] (28.0 um) and scan_in[9] (25.7 um). Each drives only a slew buffer
that the route stage's repair placed that far in; every other port has a
buffer at its pin. Those four, and no other port, differ from sign-off in
both checks at both corners:

===========  ===========  ==========  ==========  ==========  ==========
Port         Wire to the  Setup, SS   Setup, FF   Hold, SS    Hold, FF
             first cell
===========  ===========  ==========  ==========  ==========  ==========
scan_in[8]   28.0 um      -12.7 ps    -7.9 ps     +11.2 ps    +7.0 ps
scan_in[9]   25.7 um      -7.7 ps     -6.1 ps     +6.9 ps     +5.4 ps
scan_in[0]   35.9 um      -7.6 ps     -4.9 ps     +6.7 ps     +4.3 ps
scan_in[14]  29.9 um      -5.0 ps     -4.0 ps     +4.9 ps     +3.6 ps
===========  ===========  ==========  ==========  ==========  ==========

(View less sign-off; scan_in[1] and scan_in[10], with buffers at their pins,
differ by 0.2 ps or less.) The view gives each pin the whole wire as one
capacitance (scan_in[9]: 21.4 fF). The constraints' driving cell (BUFx4)
then takes 40.5 ps into that load at SS in the view's session, where sign-off
and the router's timer, on the extracted RC network, see 31.8 ps, since the
wire's resistance hides part of its capacitance from the driver. The view's
arcs behind the pin are those of the extracted network and agree. The
driver's delay is the difference: the view is late by it on setup and early
by it on hold.

The route stage's ``buffer_bare_ports`` puts a buffer back at a port only when
the port's net drives something other than a buffer, so a port whose net
drives only a repair buffer placed away from the pin keeps the long wire.
The remedy is to count such a port as bare when its buffer lies more than a
few microns from the pin; that changes the route stage and needs a new
layout and sign-off of the top, which this run does not make.

Unchecked
---------

At these four ports the view reads more hold slack than sign-off, the unsafe
side (by up to 11.2 ps at scan_in[8] at SS). Their hold slack in sign-off is
26.6 ps or more (scan_in[14] at FF), and the scan group's worst hold arc
(scan_in[15] at SS, scan_in[3] at FF) agrees within 0.3 ps. No chip-level
timing was run with these views.
