Release 2.2 in the keep-TTL timing table
========================================

The six tables here are generated: ``make eco3-paths-2-2`` writes them with
``flow/eco3_paths.tcl`` and ``flow/eco3_branch.py`` from release 2.2's final
layout (``build/eco2/final``, DEF SHA-256 beginning ``d9b10e6ecf94e10d``) and
its sign-off runs at both grades (``build/signoff/fast_eco2`` and
``full_eco2``, run 27), which run 28 rebuilt byte for byte. That layout and
those runs rebuild only from release 2.2's commit, e3ee69b, so ``make
eco3-paths`` reads 2.2's part of the table from here, and times 2.1 and 2.3 on
their own builds.
