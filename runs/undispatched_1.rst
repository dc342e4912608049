.. ----------------------------------------------------------------------------
.. undispatched_1.rst  Completions and releases before their dispatch
.. ----------------------------------------------------------------------------

undispatched_1
==============

An ordered completion to a reorder slot whose descriptor had not yet left on
dsp\_ was applied. A decided ordered descriptor that finds no dispatch credit
waits in the ready list with its slot already taken, and the slot's busy bit
was set at decide, so the slice counted the slot as outstanding before its
dispatch. Interface section 6.5 counts it from the dispatch. The same cause
stood on the atomic side: the lock is granted at decide or wake, and a release
or an asg\_ to the entry was taken while the granted descriptor still waited
for a credit. Such a release passed the lock to the next waiter, and two
descriptors of one atomic flow could then be dispatched and not released,
against section 6.1.

Cause and fix
-------------

The dispatch unit carries the descriptor's kind with its transport metadata
and reports the transfer that dsp\_ carries in the next cycle. The lists set a
slot's slot_sent bit with that transfer (it replaces the busy bit and is
cleared by the pop, as before), and the lookup keeps a holder_sent bit for
each CAM entry, set by an atomic transfer of the entry and cleared by the
release that ends its holder. An ordered completion needs slot_sent, and a
release, an asg\_ and HOLDER bit 16 need holder_sent. Both bits are set at the
edge that raises dsp_valid, ahead of any message that answers the transfer,
because cpl\_ passes the completion buffer first. The grant itself is
unchanged, so the free-lock latency and the dispatch order stay as they were.
The cost is 96 registers and 3 metadata registers a slice (commit 9ebf624).

Tests
-----

One slice run, undispatched, written from the interface, plays two cases,
each from its own reset; each case also runs alone by name (commits 01c8760,
11824bb, 9c5a8b7 and 5f4d62d). Sign-off takes at most 12 runs of a bench, so
the two cases share one run.

undispatched_slot sends five descriptors of ordered flow 0x802233 in cycles
10 to 18 with no dispatch credit returned, then from cycle 39 a completion
every second cycle to each of the 252 slots that no dispatch carried, and
expects ERROR 0x2, COMPLETIONS 0 and nothing on egr\_. A returned credit must
then dispatch the fifth, and all five complete and leave in flow order with
their own contents.

undispatched_holder puts eight atomic flows on entries 0 to 7, the first four
dispatched and taken by the top, the next four dispatched on the returned
credits, then releases the fourth. Flow F reuses its entry, is granted and
waits in the ready list with no credit between dispatched holders on both
sides, and its second descriptor waits on the lock. An asg\_ and a release to
F's entry must be dropped (ERROR[0], RELEASES unchanged, HOLDER reads no
holder), the other seven holders must still read as holders, and F's second
descriptor must not leave before F's own release. The first version of the
case had its dispatched holders only below F's entry, and a release check
that took entry 4's dispatched holder for the selected entry's passed it
(5f4d62d adds the holders above).

===================  =============================================  ==================
Case                 Release 1.2 RTL                                Repaired RTL
===================  =============================================  ==================
undispatched_slot    COMPLETIONS 1; the fifth left on egr\_ with    pass, 702 cycles,
                     the content of the completion to its slot      1,354 checks
undispatched_holder  release applied (ERROR 0, RELEASES 2); F's     pass, 975 cycles,
                     second dispatched before F's release; early    1,600 checks
                     asg\_ recorded core 3; HOLDER[16] read 1
undispatched         fails in its first case (4 errors)             pass, 1,677 cycles,
                                                                    2,954 checks
===================  =============================================  ==================

The first lines on the release 1.2 RTL (the bench of 5f4d62d)::

    undispatched slot: COMPLETIONS after 252 completions to slots not outstanding: word 3 reads 00000001, expected 00000000 (mask ffffffff)
    slice model: egress of descriptor a34a2f326384e29f513e3afbbad0c004 that no completion carried
    undispatched holder: F after an asg_ before its dispatch: HOLDER[16] reads 1, expected 0
    undispatched holder: F after an asg_ before its dispatch: HOLDER[17] reads 1 with core 3, expected 0 with core 0
    undispatched holder: ERROR after a release to F before its dispatch: word 8 reads 00000000, expected 00000001 (mask ffffffff)
    slice model: atomic flow 3c5a17 granted 0222ac7057be5dcf2a6ef77e5a3c5a17 while 0148c64f237c95266827e0a65a3c5a17 still holds the lock
    undispatched holder: F's second descriptor dispatched while the first is dispatched and not released

With the repair all twelve slice runs and all twelve top runs pass in the
simulator. The figures that the benches measure are unchanged: free-lock
latency 6 cycles and slice rate 0.500 a cycle (slice runs workload and
saturation), lock storm 2.000 a cycle (top run lock_storm, 6,000 descriptors
accepted in 3,000 cycles).

Not checked
-----------

F's entry is found in undispatched_holder by sending an asg\_ to each entry
that the other flows' dispatches do not name, since the interface does not
give the entry allocation; a free entry sets ERROR[2]. The case therefore also
relies on F's entry counting as in use from its lookup, and it checks at run
time that F's neighbours hold dispatched holders. The protocol models were not
changed: they send only legal messages, and they already record a holder and
an outstanding slot at the dispatch.
