.. =============================================================================
.. 32_gate_case.rst : stepping G's proof on two faulty port gates
.. =============================================================================

================================================
Run 32: stepping G's proof on two faulty port gates
================================================

1 Run
=====

Stepping G's negative proof reads each SRAM port gate as its logic with the
latch open, so a fault in a gate is left to the proof of stepping G's
netlists against its own RTL (``make equiv-g``). ``make equiv-g-gate-case``
(commits 92b0504 and 36fdb20) runs that proof, with ``tools/eqcheck/prove.tcl`` as ``make
equiv-g`` does, on two copies of stepping G's routed netlist (run 26), each
with one fault in the port 0 gate of the aligner's high macro
(``u_aligner.u_sram_high.u_port0_gate.u_cell``, an sdlclkp_4):

- ``and.v``: the gate written as an and2_4 of its enable and its clock, with
  no latch and no SCE;
- ``enable.v``: the gate enabled by the port 1 enable of the same macro
  (``net1275`` in place of ``net1358``).

The target fails unless ``prove.tcl`` fails on both, each for the reason
given below. The enable copy was first run by hand (1 min 40 s). The
target's first run held to eqcheck's verdict on it and was changed after it
(below); the second run, at commit 36fdb20, passed in 19 min 8 s, beside the
release run.

2 Results
=========

=============  =================================================================  ==============
Copy           eqcheck's finding                                                  Verdict
=============  =================================================================  ==============
``and.v``      the reference's gate latch has no partner (a clock gate without    INCONCLUSIVE,
               one); no run reaches a difference                                  no proof
``enable.v``   one differing point, the gate's latch input, which reaches the     NOT-EQUIVALENT
               macro's ``clk0``                                                   or
                                                                                  INCONCLUSIVE
=============  =================================================================  ==============

prove.tcl exits non-zero on both, so ``make equiv-g`` would fail on either.
The wrong enable is found as the same one differing point in every run,
but eqcheck's verdict on the same input varied from run to run:
NOT-EQUIVALENT (exit 1) after 1 min 40 s in the run by hand, INCONCLUSIVE
with "no-reset" (no difference found after a reset, exit 2) after about 10
minutes in the target's first run, and INCONCLUSIVE with "no-proof" after
about 9 minutes in its second. The search runs on several threads, and what
makes it end differently on one input was not found. The target therefore
holds to the differing point and to prove.tcl failing, not to the verdict. The AND is refused because its
latch does not pair, not through a trace that shows the two clocks
parting: a gate replaced by another cell without a latch is refused the
same way, whether or not it would glitch. With ``control_rule`` off, the
proof checks no glitch on a gated clock.

3 Outcome
=========

The proof of stepping G's netlists against its RTL is seen to fail on a
port gate without its latch and on a gate on the wrong enable. Since release
1.7 ``make signoff`` runs the case, and in run 35 eqcheck ended the
wrong-enable copy with exit 2 (INCONCLUSIVE) and the same one point.
