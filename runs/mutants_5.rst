.. ----------------------------------------------------------------------------
.. mutants_5.rst  make ci at 14e2ee5 and the slice's egress_slots run
.. ----------------------------------------------------------------------------

mutants_5
=========

The slice's mutant check in signoff_all_5 left three survivors in the
repaired egress and retire logic: 14 (is_head of slot 92 not cleared at a
pop), 30 (candidate_upper[111] stuck at 0) and 91 (!list_empty of CAM entry
41 stuck at 1 in tail_hit). The slice run egress_slots (eace4c7) plays one
directed case for each, with expected results from flow order on egress
(Interface 6.1) and the CAM register (Interface 7.3). With each mutation
applied by hand in a scratch copy the run failed, in Poppy and in Verilator
with 8 seeds::

    reused head: Q's second descriptor left while Q's head was still at its core
    busy lists: S, done in slot 111, left as egress 24, after Y's list had drained (22)
    stale tail: 2 of Q's 3 descriptors left

``.ci/run`` then ran in a clean clone of 14e2ee5 under ``env -i`` with an empty
HOME: 12 of 12 steps passed in 13 minutes 30 seconds. Its mutant checks::

    slice  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    slice  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    top    all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    top    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The slice's survivors are now 0, 4, 90 and 97, as before the repair. The
top's are 0 (u_slice2's core_recorded flag, the value after its clear
inverted), 2, 6, 26, 91 and 94; 0 is new with the repaired RTL and has no
better test yet.

=====================  ==================  ==================
Slice mutants          signoff_all_5       make ci, 14e2ee5
=====================  ==================  ==================
All                    26 of 30            28 of 30
Control                17 of 20            18 of 20
=====================  ==================  ==================

Unchecked
---------

egress_slots's case for survivor 30 checks only that the completed head
leaves before the other flow's list drains, because Interface 6.1 gives no
bound in cycles. The cases check that their descriptors took the intended
slot and CAM entry, since the documents do not fix the allocation order.
