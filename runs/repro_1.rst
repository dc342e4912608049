.. ----------------------------------------------------------------------------
.. repro_1.rst  Rebuilding an unchanged layout byte for byte
.. ----------------------------------------------------------------------------

repro_1
=======

A sign-off run holds only while the files that it judged are unchanged. The
flow's stages rerun when the content of their inputs changes, so an unchanged
layout must also come out of a rebuild byte for byte. Until commit 3a6f1cf
the GDS writer stamped the time into each file, and every rebuild asked for
new sign-off runs of both levels.

Run
---

Commit 3a6f1cf writes the GDS without time stamps (flow/lib/stream_gds.py)
and rewrites the finish and routed stages' tails without changing what they
do. A copy of that commit's files was built with ``make gds-top`` at 8
threads into an empty build folder, into which only the two synthesized
netlists had been copied, so synthesis itself was not repeated. Every output
was compared with ``cmp`` against the build that commit 6b733bf's flow had
left in the project's build folder.

======================================  ==========
File                                    Result
======================================  ==========
pow_slice routed DEF                    identical
pow_slice final DEF, netlist, SPEF      identical
pow_slice FF timing view                identical
pow_top placed, tree and routed DEF     identical
pow_top ECO DEF                         identical
pow_top final DEF, netlist, SPEF        identical
======================================  ==========

The GDS of both levels was then removed and streamed again from the same
DEF files. Both came out identical to the first streaming (``cmp``), where
the earlier writer gave a new file each time.

The stage stamps named their inputs by path, so a build in another folder
reran every stage. Since commit 4571edd a stamp names the build folder's
files from its root, and holds for any BUILD.

Not covered
-----------

Synthesis was not rerun, and the comparison used one thread count (8), at
which the flow's runs are pinned. The databases (.odb) were not compared.
