.. ----------------------------------------------------------------------------
.. mutants_7.rst  Mutant checks of release 1.3's RTL and the undispatched run
.. ----------------------------------------------------------------------------

mutants_7
=========

The slice repair of undispatched_1 changed the slice's RTL, so the mutant
draw of the slice changed with it. The slice's mutant check in signoff_all_7
(commit 9c5a8b7) left four survivors::

    survivor 0 (all): rtl/slice/pow_slice_lookup.sv:498: u_completion.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_lookup.holder
    survivor 25 (all): rtl/slice/pow_slice_lookup.sv:200: u_lookup.cpl_select[4] stuck at 1 in 'holder_sent & cpl_select', in the logic of u_lookup.select_sent (Yosys's $and, pin B, bit 4 of 48)
    survivor 27 (all): rtl/slice/pow_slice_lookup.sv:511: u_lookup.kind stuck at 0 in '!kind', in the logic of u_lookup.holder
    survivor 90 (control): rtl/slice/pow_slice_lookup.sv:213: u_lookup.main_select[41] stuck at 1 in 'valid[e] & main_select[e]', in the logic of u_lookup.select_valid

Survivor 25 lies in the new release check and is a fault that the bench
should see: a release to an entry whose holder waits in the ready list is
taken whenever entry 4 holds a dispatched holder. The undispatched_holder
case sent its early release only while the dispatched holders sat below the
undispatched one, and the undispatched entry was entry 4 itself. Commit
5f4d62d places the undispatched holder between dispatched holders on both
sides, entry 4 among them (undispatched_1). With the mutation applied by hand
to a scratch copy of the RTL the run undispatched failed::

    undispatched holder: ERROR after a release to F before its dispatch: word 8 reads 00000000, expected 00000001 (mask ffffffff)
    undispatched holder: RELEASES after a release to F before its dispatch: word 2 reads 00000002, expected 00000001 (mask ffffffff)

``.ci/run`` then ran in a clean clone of 358c42d under ``env -i`` with an
empty HOME, beside the top's sign-off of signoff_all_7: 12 of 12 steps passed
in 897 s. Its mutant checks::

    slice  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    slice  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    top    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    top    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivor 25 is caught there. The top's survivors are 2, 6 and 26 (all) and
91 and 94 (control), as in mutants_6.

The slice's survivors
---------------------

The three that stay were read against the RTL, and no test was found that
could tell them apart from the design. None was proved equivalent by a tool.

- Survivor 0 leaves an entry's holder bit out of reset. The bit is written at
  every allocation of the entry (an arrival sets it for an atomic flow and
  clears it for an ordered one), and every use of it is qualified by the
  entry's valid bit or by a release or completion check that needs the
  entry valid.
- Survivor 27 sets the holder bit for an ordered flow's entry. A release to an
  ordered entry is refused by its kind, the HOLDER view and asg\_ need an
  atomic entry, and an ordered arrival is ready whatever the holder bit reads.
- Survivor 90 reads entry 41's valid bit into every message's entry check.
  A release or completion to a free entry is still refused, by the free
  entry's holder bit (cleared when its flow retired) or by its reorder slots
  (each popped, and so no longer sent, before its flow retired).

Unchecked
---------

The arguments for survivors 0, 27 and 90 were not checked by a formal tool or
by a directed run on the mutated RTL.
