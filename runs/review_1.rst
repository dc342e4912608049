.. ----------------------------------------------------------------------------
.. review_1.rst  Review findings rerun at the sign-off commit
.. ----------------------------------------------------------------------------

review_1
========

Each finding of the design review (R1 to R13, S1 to S3) names the run that
covers it. Every one of those runs was repeated at commit 05f9b69, the commit
of signoff_all_2, from a clone of that commit: ``make sim-slice`` (8 runs)
and ``make sim-top`` (7 runs) on the RTL, ``make model``, ``make ci`` from a
clean clone with an empty HOME, and the sign-off runs of signoff_all_2. All
passed.

======  ==================================================  =====================================
ID      Run                                                 Result at 05f9b69
======  ==================================================  =====================================
R1      top hot_slice                                       700 descriptors, 48 cores used
R2      top lock_storm                                      2.000 descriptors a cycle
R3      slice credits_starved, ``make model``               pass, both models without error
R4      slice workload, top lock_storm, ``make model``      pass
R5      top egress_backpressure                             pass
R6      slice reset                                         pass
R7      top resets                                          pass
R8      top csr, top resets                                 pass
R9      top resets                                          pass
R10     top floorplan, floorplan check in CI                lanes 14.04 um south and 12.15 um
                                                            north, channels 11.34 um (check
                                                            of channels in signoff_all_2)
R11     slice workload, slice saturation                    free-lock latency 6 cycles, 0.500
                                                            descriptors a cycle
R12     slice and top IR runs in sign-off                   slice 0.33% VDD, 0.32% VSS fed at
                                                            the M7 vias, top 0.50% and 0.76%
                                                            (signoff_all_2)
R13     slice floorplan, floorplan check in CI              slice_floorplan_check passed in CI,
                                                            and its bad case failed
S1      top hot_slice                                       pass
S2      slice collisions                                    pass
S3      slice credits_starved, slice saturation             pass
======  ==================================================  =====================================

The models explored 1,406,803 states (protocol, 19 s) and 3,080,422 states
(pipeline, 110 s). The slice runs gave 0 errors over 8,148 (workload) to
14,734 (collisions) cycles, and every top run printed BENCH PASS, and make
reported no error for any of the three targets. ``make ci`` passed 12 of 12
steps in 14 minutes 49 seconds.

The bench runs here are RTL simulations. Sign-off's gatesim check ran the same
benches on the netlists of both levels within signoff_all_2.
