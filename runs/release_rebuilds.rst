Release rebuilds
================

Once rtl/ holds release 1.3's RTL, the in-tree rules of releases 1.0, 1.1 and 1.2 no longer rebuild those releases.
So each earlier release is now rebuilt from its own commit by ``make release-1.0``, ``make release-1.1`` or
``make release-1.2`` (``mk/releases.mk``). The target makes a fresh shared clone of the release commit in
``build/releases/<version>/``, runs that commit's own layout targets in it with ``THREADS=8``, and then compares the
digest of the GDS with its dates zeroed (``scripts/gds_digest.py --expect``, the release's own copy) with the
recorded one. The target fails on a different digest, a missing GDS or clone, or an empty recorded digest. The
clone's make output goes to ``build/releases/<version>.log``.

We pin the thread count because a layout repeats exactly only at the thread count it was made at, and every recorded
digest was made at 8. The clone's make is also started without the calling make's flags, so a ``-j`` or ``-k`` given
to ``make release-1.2`` does not reach the release's build.

=========== ======= ===================== ======================================== ================================================================
Target      Commit  Targets in the clone  GDS checked                              Digest, dates zeroed
=========== ======= ===================== ======================================== ================================================================
release-1.0 47fa0a5 layout                build/flow/final/crx_top.gds             b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf
release-1.1 c154a42 layout eco-layout     build/flow/final/crx_top.gds (1.0)       b20dbd74b34e4c9dff1afb55e6bb74e21eb16b3dd6de6b4e0aa9f3aed89876cf
release-1.1 c154a42 layout eco-layout     build/eco/final/crx_top.gds              71c6ffe2030a0b8ef961958ba420238b50395a8ed977b69c4147ce4b6cffd05b
release-1.2 ba0cf44 layout-1.2            build/1_2/build/flow/recover/crx_top.gds 24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa196
=========== ======= ===================== ======================================== ================================================================

The GDS paths are inside the clone. At c154a42, ``eco-layout`` reads the 1.0 GDS for its comparison table without
depending on it, so ``layout`` runs first and the 1.0 GDS is checked there too. ``make release-check-<version>``
repeats the digest check alone on an earlier rebuild.

``RELEASE_TARGETS=signoff`` then runs the release commit's own sign-off in the same clone, for a full rebuild. Each
of the three commits calls its sign-off target ``signoff`` (the later names ``signoff-1.0`` and ``signoff-1.1`` do
not exist at 47fa0a5 and c154a42). The digests are passed on to the commits' hand-off rules, which compare them
during sign-off: ``GDS_DIGEST`` at 47fa0a5 and c154a42, which is empty there unless given, and ``GDS_DIGEST_1_0``
and ``GDS_DIGEST_1_1`` at ba0cf44.

Inputs from outside the clone
-----------------------------

Dry runs of each commit's layout targets in a scratch clone name only files in the clone, the PDK
(``$PDK_ROOT``) and the flow's platform (``$FLOW_HOME``), and call only tools on the PATH. The logs of the
release-1.2 rebuild name no other folder. Note these further inputs from the machine:

- The constraints source a file of SDC procedures from the sign-off command's installation.
- The GDS merge and the GDS comparison of c154a42 import the layout viewer's Python module. The comparison runs
  under ``$PYTHON_EXE``, which is set in this machine's environment, and under ``python3`` without it.
- The shared clone borrows this repository's objects. ba0cf44's hand-off compares the constraints with release
  1.1's by ``git diff c154a42``, and in the release-1.2 clone both files came out equal to 1.1's, so the history
  is there. A clone of this repository that drops those commits would break the release targets.

release-1.2
-----------

``make release-1.2`` ran once, at 8 threads with no other build of this block beside it. It ended with exit 0
after 12 min 41 s, including the clone, and gave the recorded digest::

  synthesis: 67480 cells, ACS_COUNT 8
  584 gates, 558 moved to scan_en, 0 tie cells removed
  8 chains of 1483 to 1497 flops, 10 lockup latches, 823 scan_en buffers for 12501 pins
  gds: build/1_2/build/flow/recover/crx_top.gds, 729 cells, 475 pin shapes copied to datatype 20
  24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa196  build/1_2/build/flow/recover/crx_top.gds
      (729 structures, 16387184 records, 165276870 bytes, dates zeroed)
  release 1.2: build/1_2/build/flow/recover/crx_top.gds equal to the recorded digest

This is the third build to give 24bc13ff, after the development build and the clean-clone release run of the
Release 1.2 record (section make signoff). Every stage output we compared is byte-equal to the development build's
in ``build/1_2/build/flow/`` (first 12 hex digits of SHA-256):

=========================== ================= =================
File                        Development build release-1.2
=========================== ================= =================
synth/crx_top.v             0eeffb2cc2f5      0eeffb2cc2f5
floorplan/plan.json         253fb42c7fe8      253fb42c7fe8
stitch/crx_top.v            93b0ea6c6037      93b0ea6c6037
place/summary.txt           ec344f2ae49c      ec344f2ae49c
final/summary.txt           1cf81fcea75e      1cf81fcea75e
recover/recovered.txt       0817d9718e4d      0817d9718e4d
recover/summary.txt         7f6510fdf257      7f6510fdf257
recover/crx_top.def         4c293d396bdd      4c293d396bdd
recover/crx_top.v           5189e51e0f5e      5189e51e0f5e
=========================== ================= =================

Note that ``build/1_2/handoff/crx_top.gds.sha256`` in the main build folder reads 9f37e380. That file is from an
earlier 1.2 layout (its GDS has 165,267,050 bytes against the release's 165,276,870) and is not the release.

The check failing
-----------------

The digest check of the rebuilt 1.2 GDS with the last digit of the expected digest changed fails::

  $ make release-check-1.2 RELEASE_1_2_DIGEST=24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa197
  24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa196  build/1_2/build/flow/recover/crx_top.gds (...)
  gds digest: differs from 24bc13ff017280f59ee88ddc83496ab79116f92ce067940921af1b5bd28aa197
  make: *** [mk/releases.mk:72: release-check-1.2] Error 1

An empty expected digest (``RELEASE_1_2_DIGEST=``) fails with ``release 1.2: no recorded digest for ...``, and
``make release-check-1.0`` with no clone fails at the ``cd``. Both exit 2. The same check with the recorded digest
passes.

release-1.0 and release-1.1
---------------------------

Both ran later on the same machine, at 8 threads, while release 1.3's flow and sign-off ran beside them:

=========== ========== ===================================================================================
Target      Wall time  Result
=========== ========== ===================================================================================
release-1.0 3 min 58 s ``build/flow/final/crx_top.gds`` equal to the recorded digest b20dbd74...
release-1.1 6 min 34 s the 1.0 GDS equal to b20dbd74... and ``build/eco/final/crx_top.gds`` to 71c6ffe2...
=========== ========== ===================================================================================

Not run
-------

No ``RELEASE_TARGETS=signoff`` run was made for any release, so the earlier releases' sign-off runs are those of
their release records.
