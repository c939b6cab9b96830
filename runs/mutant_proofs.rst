Surviving mutants of the sign-off draw
======================================

Proofs with more patience (run pat12)
-------------------------------------

The sign-off command replaces a surviving mutant when its proof shows that the mutant changes no output, and sets one
aside when it shows only while a clock gate's test pin rises with ``scan_en`` held at 0 (the configuration's inserted
scan). Survivor 18 inverts the test pin of u_stf3's detector clock gate, which is that case, yet full8 kept it, with
survivors 9 and 10 whose proofs also ended without a verdict. The question was whether a larger ``patience`` lets
those proofs finish.

Run pat12 was the mutants check alone (7 threads) on a scratch copy of commit e10fdb3 whose configuration had
``patience = 12`` in place of 3. Nothing of the copy was committed.

::

  OPEN  mutants      1 of 2 items passed, 752 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
        control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The same mutants were drawn and the same five survived (8, 9, 10, 18, 21). Each proof ran under the same limit of
20 s of CPU time as in full8, and the logs of the proofs for 9, 10 and 18 end without a verdict in both runs.
``patience`` does not lengthen these proofs, so the configuration keeps 3. Survivor 18 then stayed in
``signoff/pending`` with this finding in its reason, until a better test caught it (run bench18, below).

Module-level proof of survivor 9 (probe proof-9)
------------------------------------------------

Survivor 9 inverts ``sample`` in the condition ``sample && running`` of slot 3, in the logic of that slot's symbol
index alone. A scratch copy of the symbol buffer (commit 1f8b033, RTL 7450a2b) gives the index its own register
process with that change, as the command's mutant list describes it, and leaves every other register as it is. Yosys
matched the registers of the design's symbol buffer and of the copy by name, with the two banks as black boxes, and
proved every matched signal equal (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_status -assert``): 762 of 762
proved, in under a second. The same script on a second copy whose slot 3 counts its index one position early ends
with 13 unproven signals and fails, so the script does catch a change of the index. The copies and the script were
not committed. The proof stands for the mutant as transcribed, not for the command's own netlist of it.

Survivor 18 caught: a search cut by a disable (probe p18, run bench18)
----------------------------------------------------------------------

Survivor 18 inverts the test pin of u_stf3's detector clock gate, so that gate passes every clk_core edge. Read
again, the gate is what holds a disarmed detector still. Only a disable ends a slot's search without a found pulse;
with the gate open, the detector then runs on over the sample that it has already taken and can complete its
detection while the slot is off. The scheduler takes a found pulse only in the search state, so the stale detection
reaches the ports only if the slot's enable acts on the very clk_core edge at which it completes. The reason given
for this survivor until then ("power only") was wrong in that case.

Probe p18 ran two scratch copies of commit bb64b16 (RTL 7450a2b): the design, and one in which u_stf3 alone had the
inverted test pin. Their bench had one more run, which reached inside the design to find the cycle at which slot 3's
detector starts the last sample of its wait in the ``workload`` case, wrote the disable of slot 3 there and the
enable a swept number of clk_core cycles later (14 to 20). With the enable acting on the edge of the mutant's
detection (delays 16 and 17), the mutant took the stale detection as a frame and counted a header error
(``FRAMES_HCS_ERROR`` 1); the design counted none, and at the other delays both copies agreed. Nothing of the
copies was committed.

The bench then took the case on without reaching inside the design. The ``disable`` case gained two frames on slot 3
(the frames of slots 1 and 2 are drawn first and did not change), and the ``disable`` run now writes the disable of
slot 3 at 1,020,360 ns, in the last sample of the detector's wait for the slot's first frame, and the enable at
1,020,598 ns, which acts on the edge at which that detection would complete; the probe found both times in this case.
The run checks that the slot searches after the enable, that the cut frame neither arrives nor counts as a header
error, and that the slot's next frame arrives intact. The interface specification states the case (table of
requests that meet). The times hold for the frozen design's timing: were its detection timing to move, the run would
still pass the design but would no longer aim at that edge. On the scratch copies the design passed the run and the
mutant failed it twice (slot 3 in the header state after the enable, and ``FRAMES_HCS_ERROR`` 1). The run takes 2.6 s
in place of 1.6 s.

Run bench18 was lock, design, bench, coverage and mutants on the working checkout with that bench (commit c3c52cc,
12 threads)::

  PASS  bench        17 of 17 items passed, 282 s
  PASS  coverage     3 of 3 items passed, 301 s
  FAIL  mutants      2 of 3 items passed, 683 s
          pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
          pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
          fail pending/all: nothing fails under the pending row crx_top:mutants:all: remove the row

Mutant 18 was caught by ``test=disable``, and the mutants row left ``signoff/pending`` in the same commit.

The four survivors that remain are, by reasoning, beyond any test at the ports within the specification:

- 8, ``FRAMES_ABORTED`` bit 30 stuck at 0: the counter needs 2^30 aborted frames to reach it.
- 9, a sample condition of slot 3's symbol index inverted: both branches that it chooses between hold the index (a
  window end needs a sample and capture); the module-level proof above passes for it as transcribed.
- 10, u_stf2's gain not cleared by the core reset: the arming edge reloads the gain, and after a core reset no
  sample of the slot reaches the detector in its arming cycle, since the slot's samples enter the channel converter
  only from then on (see design review M-1 for the arming cycle after an abort or header error).
- 21, the rx FIFO's full flag with a read-pointer bit inverted: the FIFO fills only while clk_core stands and samples
  arrive, which the clocking rules exclude; probe pll-hold caught it that way, but the same run fails the design
  itself on the filter bank's assertion.
