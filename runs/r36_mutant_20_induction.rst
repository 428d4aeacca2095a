R36: mutant 20 proved by induction
===================================

R35 argued that mutant 20, the value queue's term of the fetch unit's ``busy`` stuck at 0, changes ``STATUS.BUSY``
only in a state that no port sequence reaches, and the equivalence checker gave no answer on it. Work on a proof
showed that the environment of that job was too loose: in it the state is reached, so no checker could have proved
the two designs equal there. The environment was corrected, the equivalence checker again gave no answer, and a
k-induction over 45 lemmas proved the property in the corrected environment, on a clean clone of ``e01eb22``. A
second proof shows that the ingress never ends a fill sooner than the environment allows. The RTL, the bench, the
mutant draw and the release 1.6 layouts are unchanged.

The state in the old environment
--------------------------------

The R35 environment left the tile store's ``row_ready`` free and let a fill into a buffer follow in the cycle after
the buffer was free. A directed run of it in the simulator reaches the state with these fills: X in buffer 0, 64
rows of one byte (two value words), B in buffer 1, 64 rows and no bytes, and C in buffer 0, 4,096 bytes. Its
testbench was not kept, since the environment it drove has changed.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0, 1
     - X and B wait in their buffers. The value stream reads X's two words and passes B, which has none, without
       setting B's ``started_q``
   * - 59 to 62
     - ``row_ready`` is held at 0, so six of X's rows fill the bitmap queue. X's last bitmap is read in cycle 62
   * - 63
     - Buffer 0 is free and C is filled into it. The bitmap stream moves to B and waits for a credit
   * - 64 to 71
     - ``enable`` is 1, so the value stream reads C's first eight words and sets C's ``started_q``
   * - 75
     - ``enable`` drops. B's bitmap read now needs ``started_q`` of buffer 1, which no read has set
   * - 80 to 86
     - ``row_ready`` returns, X's last six rows pop, and the credits come back, but B is not read
   * - 89 on
     - Eight value words of C are queued, and F1, F2, the bitmap queue, the realign stage and the expansion stages
       are empty. The design's ``busy`` is 1 and the mutant's is 0

The gap in R35's argument is the fill with no value words: the value stream passes it without starting it, so a
later fill's words can be read while its bitmap stream still waits. The design itself does not get there, for two
reasons that the old environment left out:

* The tile store lowers ``row_ready`` only while the next row written is row 0 of a tile. A tile's ready flag is set
  by its 64th write, which moves the writes to the other tile, and a read that holds the write needs the tile being
  written to be ready. Fills hold whole tiles, so the last rows of X never wait in the queue.
* The ingress raises ``dma_ready`` only for a free buffer, and a fill has at least 16 bitmap beats, one in four
  cycles, so a fill ends more than 60 cycles after its buffer is free. X's last eight rows pop within 12 cycles of
  that, all of its words being read, after which a read of B is free to start. C's first word needs ``enable``, and
  in that cycle B is read too.

The corrected environment
-------------------------

``tests/cases/busy_proof_env.sv`` now instantiates ``wdu_tile_store`` with the array's read and release inputs
free, in place of the free ``row_ready``, and a fill is done only 31 cycles after its buffer is free and after the
last fill. Everything else is as in R35. The equivalence jobs of ``make mutant-proof-20`` were run again on it, on a
clean clone of ``7ed709d``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Job
     - Wall time
     - Result
   * - Whole design
     - 881 s
     - No answer, the search used up its share of the budget
   * - Units in the corrected environment
     - 177 s
     - No answer, no relation between the registers found

The induction proof
-------------------

Because the mutated term feeds only ``busy``, the mutant's ``busy`` equals the design's in every state in which
queued value words come with a bitmap in F1, F2 or the queue, a word in F1, or a row in the realign or expansion
stages. That is the property. ``tests/cases/busy_proof_lemmas.sv`` binds to the environment and states it with 44
lemmas that make it inductive:

* counts of fills done, read by each stream and popped, with the buffer pointers and pending flags that follow from
  them;
* credit counts, queue slots and the order of the rows and words in flight, with each row's last flag;
* for each buffer's fill, its rows, words and bytes not yet popped, tied to the environment's row and byte counts, to
  the stream addresses and to the rows and words in flight, and the words left equal to
  ceil((pointer + bytes left)/32) for the fill being popped;
* the tile store's write row equal to the rows popped less those in the realign and expansion stages, and no stall
  while that row is not row 0;
* once both streams have passed the older fill, its remaining work plus the fill wait counter stays at most 12
  cycles, so it has drained before the next fill can arrive;
* a fill that is filled while the one before it has not started leaves nothing in flight and is not started either.

``make mutant-induction-20`` (``mk/proofs.mk``, ``scripts/lemma_chain.py``) proves them with SymbiYosys and Yices,
one job a lemma, each by induction over one clock edge: all lemmas hold before the edge, the earlier lemmas hold
after it, and the lemma is shown after it. Taken in order, the jobs show that the lemmas together hold after every
edge from any state in which they hold, and they hold in every state from the first reset on (the reset state is
checked by the same step). On a clean clone of ``e01eb22`` all 45 passed, most in 2 to 5 s; the slowest were the
popped fill's bytes (142 s), the other fill's bytes (155 s), the remainders (32 s) and the words (15 s). The whole
target, the fill time proof below included, took 247 s with 12 jobs. From its output::

   lemma 16: PASS 32 s
   lemma 27: PASS 142 s
   lemma 42: PASS 3 s
   lemma 43: PASS 155 s
   PASS all 45 lemmas proved, the property (42) among them
   property 42 from reset: FAIL 35 s
   PASS the property fails, as it must
   [build/proofs/fill_time_prove] DONE (PASS, rc=0)
   [build/proofs/fill_time_fault] DONE (FAIL, rc=2)

The check was seen to fail on a fault. ``tests/cases/bitmap_start_enable_only.patch`` stops a started fill's
bitmap stream when ``enable`` drops; a bounded search of the property alone from reset found it false in step 79
(about 39 cycles, two steps a cycle), in 35 s, and the target's second part passes only on that failure.

The least fill time
-------------------

The environment's fill time is proved on the ingress RTL by the last step of the same target.
``tests/cases/fill_time_check.sv`` binds to ``wdu_ingress``, counts cycles as the environment does, since the last
fill or since the next fill's buffer was last busy, and asserts that every ``fill_done`` comes with the count at 31,
the buffer free and the expected buffer. The buffer-busy inputs may rise only in the cycle after a fill to that
buffer is done, as the fetch unit sets them, and the value count verdict is left free, so every fill's verdict is
covered. ABC's property-directed reachability proved it in 41 s (``tests/cases/fill_time.sby``, task ``prove``).
With ``tests/cases/ingress_holdoff_removed.patch``, which lets bitmap beats come in every cycle, the bounded search
found it false in step 47 (task ``fault``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * -
     - R35
     - R36
   * - Environment
     - fetch, realign, expansion, free ``row_ready``, fills at once
     - the same with the tile store and the least fill time
   * - Mutant 20 state in the environment
     - reached (cycle 89 of the run above)
     - not reached: property proved
   * - Equivalence checker, units
     - no answer, 184 s
     - no answer, 177 s
   * - Induction, 45 lemmas
     - not run
     - all proved, 247 s with the fill time
   * - Least fill time of the ingress
     - argued
     - proved, 41 s

What the proof leaves out
-------------------------

The proof holds in the environment. The ingress is replaced by good fills of 64 to 256 rows that arrive at least 31
cycles after their buffer is free, which the fill time proof checks on the ingress RTL; that its good fills carry
row counts that add up to their bytes is the ingress's fill check, which the bench covers and no proof does. The
bitmap macros are replaced by those row counts, and the value data are 0, which the property does not read. The register block, which captures ``busy`` into ``STATUS.BUSY``, and the scan mode are
left out. Sign-off's mutant check still draws mutant 20 and counts it as a survivor, since no bench run can fail on
it.
