R35: the surviving mutants 12 and 20
====================================

Sign-off's mutant check draws the same 30 mutants over all modules and 20 in control logic in every configuration
that runs it, since A1's RTL patch touches neither survivor's line. In R33 and R34 the benches caught 28 of 30 and
20 of 20 in both grades and both revisions. Mutants 12 and 20 survived each time, the last run of both being the
macro clock bench's ``registers`` run (seed 3), which passed. Each was worked through the RTL against the interface
chapter, and each was compared with the unchanged design from reset by the equivalence checker
(``make mutant-proof-12`` and ``make mutant-proof-20``, jobs and log lines in ``tools/``), with the mutants written
as patches in ``tests/cases``. The RTL, the bench, the draw and its seed are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change, as sign-off gives it
     - Outcome
   * - 12
     - ``rtl/wdu_sync.sv:14``: the reset stuck at 0 as the condition of ``if (reset)``, in the logic of
       ``u_regs.u_control_request_sync.stage1_q``
     - ``dma_ready``, ``STATUS.ENABLED`` and the start of draining move one cycle earlier after a ``clk`` reset, within
       what the interface chapter allows; the equivalence checker shows the difference at ``dma_ready``
   * - 20
     - ``rtl/wdu_fetch.sv:418``: ``value_count_q != 4'd0`` stuck at 0 in the fetch unit's ``busy``
     - Changes ``STATUS.BUSY`` only in a state that the argument below finds unreachable; the proof gave no answer,
       so the mutant stays a survivor

Mutant 12
---------

The first flop of the ``clk`` side's control request synchronizer keeps sampling ``control_request`` while the
``clk`` domain is in reset; the second flop is still reset. The case that tells them apart is a reset of the ``clk``
domain alone. During it ``control_ack`` is 0, so the ``pclk`` side raises the control request once
``control_ack_synced`` has fallen and holds it. Edges are counted from E1, the first edge at which the synchronized
reset samples ``rst_n`` high; the logic is out of reset after E2, as the interface chapter states.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Design
     - With mutant 12
   * - E2
     - ``stage1_q`` reset to 0
     - ``stage1_q`` takes the request, 1
   * - E3
     - ``stage1_q`` takes 1, ``stage2_q`` takes 0
     - ``stage2_q`` takes 1, so ``control_capture`` is 1
   * - E4
     - ``stage2_q`` takes 1
     - ``enable`` takes ``control_send``, ``control_valid`` and ``control_ack`` take 1
   * - E5
     - ``enable``, ``control_valid`` and ``control_ack`` as the mutant at E4
     - ``ready_q`` takes 1, so ``dma_ready`` is 1
   * - E6
     - ``ready_q`` takes 1, so ``dma_ready`` is 1
     -

The interface chapter (Buffers and dma_ready; Clocks and resets) gives ``dma_ready`` 0 while the ``clk`` domain is in
reset and until it has taken ``CTRL`` again, within 300 ns of the reset's end. Both designs raise it only after the
capture, whose ``control_send`` was loaded when the request was raised, so both take the same ``CTRL``; they raise it
three and four cycles after the reset ends. No earlier bound is given, and none could be, since the request comes
from the asynchronous ``pclk`` domain and the capture moves with the phase of the two clocks. The other cases at E2:

* Request 0 at E2 and E3 (both resets, or the ``pclk`` side between two rounds): both designs take 0, no difference.
* Request raised between E2 and E3: both designs take it at E3, no difference.
* Request 1 at E2 and 0 at E3 (a request acknowledged before the reset is dropped, or ``presetn`` takes effect): the
  mutant captures ``control_send`` once more at E4 and the design does not. The design does the same when the
  ``pclk`` edge that drops the request comes one ``clk`` cycle later, which the asynchronous clocks allow. The
  handshake then goes on, and the next round carries the current ``CTRL``.

So the mutant moves outputs only inside bounds that the specification leaves free, and no test written from the
specification can fail on it. It stays a survivor, answered by this case.

``make mutant-proof-12`` compares the whole design with the mutant, synthesized, against the unchanged RTL from
reset, both resets held for six ticks. It found a difference at ``dma_ready`` in 24.0 s of wall time, and its
trace ticks ``clk`` and ``pclk`` together. Both resets end at frame 12, ``rst_n`` is low again in frame 14, and
the control request is raised in frame 17, while the ``clk`` domain is in reset. The design's synchronizer takes the
request at frames 21 and 23 and its ``control_valid`` rises at frame 25. The mutant's ``dma_ready`` is 1 in frame
26, one cycle ahead of the design's, as in the table above with a one-cycle reset pulse. Given no mutant
(``MUTANT_12_PATCH=/dev/null``), the same job proved the two designs equal in 7.1 s and the target failed, as it
must.

Mutant 20
---------

``busy`` drives only ``STATUS.BUSY``, through the status snapshot. The mutant reads 0 where the design reads 1 only
in a cycle in which value words are queued and every other term is 0: no bitmap in F1, F2 or the bitmap queue, no
value word in F1, and the realign and expansion stages empty. The interface chapter (Drain) asks for ``BUSY`` at 1
there, so the question is whether the ports can reach that state. The argument that they cannot:

* Every word left in the value queue belongs to a fill whose last row has not issued. The rows of a fill before its
  last, S bytes in all, have popped floor(S/32) words and left the pointer at S mod 32, so the last row's
  ceil((ptr + count)/32) words are the rest of the fill's ceil(N/32). The ingress passes on only fills with exactly
  that many words, and the fetch reads back the bitmaps that were written.
* A fill whose words were read has its ``started_q`` flag set and keeps ``pending_bitmap_q`` until its last bitmap
  is read. With F1, F2 and the bitmap queue empty, its credit is free, so the bitmap stream reads it in that cycle
  or has already read every row. Rows are read in fill order, so a fill with unread rows behind a fill whose rows are
  in flight leaves F1, F2 or the queue busy.
* Hence queued value words come with a bitmap in F1, F2 or the queue, or a row in the realign or expansion stages,
  and ``busy`` is 1 through another term.

``make mutant-proof-20`` first compares the whole design, as for mutant 12 (budget 1,200 s), and then, since that did
not decide, the fetch, realign and expansion units, which the argument rests on, inside an environment
(``tests/cases/busy_proof_env.sv``, budget 900 s). The environment stands in for the ingress and the buffers: good
fills of 64 to 256 rows and at most 8,192 bytes, with ceil(bytes/32) words, go to buffers 0, 1, 0, 1 each once it is
free, and every bitmap read returns one cycle later a row count that keeps the rest of the fill within 64 bytes a
row, so the last row takes exactly what is left. ``enable`` and the tile store's ``row_ready`` are free inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Job
     - Wall time
     - Result
   * - Whole design
     - 987 s
     - No answer: the search used up its budget share at 986 s. Its runs made the status copy's ``BUSY`` bit
       differ, with no port showing it
   * - Units in the environment
     - 184 s
     - No answer: the registers of the two designs could be paired, but ``busy`` was not proved equal

On the whole design the SRAM macros are compared at their pins, so the bitmaps read back are free, and a bitmap
with fewer ones than were written leaves words in the queue. That explains the differing ``BUSY`` bit, which no
port showed. In the environment such a bitmap cannot occur, but the checker proves designs by pairing their
registers, and under that pairing ``busy`` differs in a state that no run reaches. A proof needs an invariant that
ties the queued words and row counts to the bytes left in each fill, and the checker found none from the names
and behaviour of the registers. The environment leaves out the ingress's fill check, the macros, the
register block's snapshot of ``busy`` and the tile store, whose ``row_ready`` it leaves free.

An undecided proof is no pass, so mutant 20 stays a survivor, answered only by the argument above. The bench was not
changed: no sequence at the ports was found that reaches the state, and the bench already reads ``STATUS.BUSY`` at 1
with both tiles held and the next fill waiting.

R36 found a gap in the second point of the argument above: a fill with no value words is passed by the value
stream without being started, and the environment described here does reach the state, so no proof in it could
succeed. R36 corrects the environment and proves the property by induction.
