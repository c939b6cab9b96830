Mutant proofs with more patience (run pat12)
============================================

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
``patience`` does not lengthen these proofs, so the configuration keeps 3. Survivor 18 stays in ``signoff/pending``
with this finding in its reason.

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
