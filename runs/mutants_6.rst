.. ----------------------------------------------------------------------------
.. mutants_6.rst  make ci at 2c76496: the top run core_recorded
.. ----------------------------------------------------------------------------

mutants_6
=========

The top's mutant check in signoff_all_5 and in mutants_5 left survivor 0, new
with release 1.2's RTL: the value written by ``core_recorded[e] <= 1'b0;``
inverted in u_slice2.u_lookup, so that one entry's core_recorded flag leaves
reset set. The flag's only reader is the HOLDER view (Interface 7.3 and 7.4).
The bench read HOLDER after reset for entry 0 of every slice and a few other
entries only. The top run core_recorded (commit 2c76496) reads all 48 entries
of all eight slices after reset, sends 120 atomic descriptors of 12 flows to
slice 2 and reads slice 2's 48 entries again, each expected to read exactly
its selector. With the mutation applied by hand to entry 17 of u_slice2 in a
scratch copy the run failed::

    slice 2 HOLDER of entry 17 reads 0002Xx11, a core recorded without a holder

``.ci/run`` then ran in a clean clone of 2c76496 under ``env -i`` with an empty
HOME, beside a ``make signoff`` run on the same machine: 12 of 12 steps passed
in 17 minutes 24 seconds. Its mutant checks::

    slice  all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    slice  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    top    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    top    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The mutants file gives survivor 0 as ``caught, test=core_recorded``. The
top's survivors are 2, 6 and 26 (all) and 91 and 94 (control), which
mutants_3 and mutants_4 examine; the slice's are 0, 4, 90 and 97.

Unchecked
---------

The run reads HOLDER through the register bus only; it does not compare the
flag itself with the reference model.
