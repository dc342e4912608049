.. ----------------------------------------------------------------------------
.. review_2.rst  Review findings rerun at the release-1.1 commit
.. ----------------------------------------------------------------------------

review_2
========

Each finding of the design review (R1 to R13, S1 to S3) names the run that
covers it. Every one of those runs was repeated at commit 0cbdf15, the commit
of release 1.1: ``make model``, ``make sim-slice`` (8 runs) and ``make
sim-top`` (7 runs) on the RTL in a clone of that commit; ``.ci/run`` (``make
ci``) in another clean clone, started with ``env -i`` and an empty HOME; and
the sign-off runs of signoff_all_4. All passed.

======  ==================================================  =====================================
ID      Run                                                 Result at 0cbdf15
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
R10     top floorplan, floorplan check in CI                channels 11.34 um (check of channels
                                                            in signoff_all_4); the floorplan
                                                            check passed in CI
R11     slice workload, slice saturation                    free-lock latency 6 cycles, 0.500
                                                            descriptors a cycle
R12     slice and top IR runs in sign-off                   slice 0.33% VDD, 0.32% VSS, top
                                                            0.46% and 0.74% (signoff_all_4)
R13     slice floorplan, floorplan check in CI              slice_floorplan_check passed in CI,
                                                            and its bad case failed (15 faults)
S1      top hot_slice                                       pass
S2      slice collisions                                    pass
S3      slice credits_starved, slice saturation             pass
======  ==================================================  =====================================

The models explored 1,406,803 states (protocol, 21 s) and 3,080,422 states
(pipeline, 123 s). The slice runs gave 0 errors over 2,637 (every_entry) to
14,734 (collisions) cycles, every top run printed BENCH PASS, and make
reported no error for any of the three targets. ``make ci`` passed 12 of 12
steps in 15 minutes 19 seconds (top function with mutants 918 s).

The bench runs here are RTL simulations. Sign-off's gatesim check ran the same
benches on the netlists of both levels within signoff_all_4.
