Sousse-ARD interface
====================

You control Sousse-ARD through APB registers. Software loads the encoder memories through the encoder port, starts
each decode step with a register write, and reads the new beams when the step is done. During a step the block reads
weights and embeddings over its AXI4 read master and exchanges candidates, scores and survivors with the CTC prefix
scorer. This document gives everything that is seen at the ports and registers. The arithmetic of a step is in the
specification.

Ports
-----

Every output comes from a register, and there is no combinational path from an input port to an output port. The APB
outputs come from ``apb_pclk`` registers and all other functional outputs from ``clk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (943 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB bridge reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``apb_pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - Ends the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Error, set only while the core is in reset
   * - ``apb_irq``
     - out
     - 1
     - ``apb_pclk``
     - Interrupt, active high level
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - Read address ready
   * - ``axi_araddr``
     - out
     - 32
     - ``clk``
     - Burst start address
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - Beats minus one (15 for weights, 7 for embeddings)
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - Read data ready
   * - ``axi_rdata``
     - in
     - 128
     - ``clk``
     - Read data, little-endian bytes
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - Read response. Anything but OKAY (2'b00) is an error.
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a burst
   * - ``enc_valid``
     - in
     - 1
     - ``clk``
     - Encoder write valid
   * - ``enc_ready``
     - out
     - 1
     - ``clk``
     - Encoder write ready
   * - ``enc_addr``
     - in
     - 9
     - ``clk``
     - Bit 8 selects keys (0) or values (1), bits 7 to 0 give the word
   * - ``enc_data``
     - in
     - 256
     - ``clk``
     - Word to write
   * - ``ctc_cand_valid``
     - out
     - 1
     - ``clk``
     - Candidate valid
   * - ``ctc_cand_ready``
     - in
     - 1
     - ``clk``
     - Candidate ready
   * - ``ctc_cand_index``
     - out
     - 4
     - ``clk``
     - Candidate index ``4b + r`` (beam ``b``, rank ``r``)
   * - ``ctc_cand_token``
     - out
     - 10
     - ``clk``
     - Candidate token
   * - ``ctc_score_valid``
     - in
     - 1
     - ``clk``
     - Score valid
   * - ``ctc_score_ready``
     - out
     - 1
     - ``clk``
     - Score ready, high whenever the core is out of reset
   * - ``ctc_score_index``
     - in
     - 4
     - ``clk``
     - Candidate index that the score answers
   * - ``ctc_score_value``
     - in
     - 24
     - ``clk``
     - CTC prefix score, signed Q12
   * - ``ctc_surv_valid``
     - out
     - 1
     - ``clk``
     - Survivor list valid
   * - ``ctc_surv_ready``
     - in
     - 1
     - ``clk``
     - Survivor list ready
   * - ``ctc_surv_index``
     - out
     - 16
     - ``clk``
     - Candidate index of survivor ``n`` in bits ``[4n+3:4n]``, best in ``[3:0]``
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Chain 15 is in the ``apb_pclk`` domain.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs

Every valid/ready port follows the usual rule. A transfer happens in a cycle in which valid and ready are both high,
and the sender holds valid and its payload until then.

Registers
---------

The registers sit in the core domain and are reached through the APB bridge. Every register is 32 bits and word
aligned. A read of an unmapped address returns 0, a write to it is ignored, and neither sets ``apb_pslverr``. A write
to a read-only register is ignored, and a read of ``CTRL`` returns 0. Bits not listed read as 0 and ignore writes.
RW1C bits are cleared by writing 1 and keep their value where 0 is written.

.. list-table::
   :header-rows: 1
   :widths: 12 16 9 13 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5AD00106
     - 0x5AD00100 + ``M``, so ``[7:0]`` gives the multipliers per lane (6 shown)
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` START, ``[1]`` FIRST, ``[2]`` END_UTT, ``[3]`` ABORT. Each written 1 is a one-time command.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000004
     - ``[0]`` BUSY, ``[1]`` UTT_OPEN, ``[2]`` ENC_READY_ALLOWED (``!UTT_OPEN``), ``[3]`` DRAINING, ``[4]`` DONE,
       ``[5]`` ABORTED, ``[12:8]`` TOKEN_POS (0 to 24)
   * - 0x00C
     - ``ERR``
     - RW1C
     - 0
     - ``[0]`` AXI, ``[1]`` SCORE_INDEX, ``[2]`` WATCHDOG, ``[3]`` CACHE_FULL, ``[4]`` ENC_COUNT, ``[5]`` START_REFUSED
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0
     - ``[0]`` enables DONE, ``[k+1]`` enables ``ERR`` bit ``k`` (``k`` = 0 to 5)
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - ``[0]`` DONE, set when a step completes
   * - 0x018
     - ``EBASE``
     - RW
     - 0
     - ``[31:8]`` embedding table base. ``[7:0]`` read 0.
   * - 0x01C
     - ``WBASE``
     - RW
     - 0
     - ``[31:8]`` weight region base. ``[7:0]`` read 0.
   * - 0x020
     - ``FRAMES``
     - RW
     - 0
     - ``[6:0]`` encoder frames. A step uses ``F`` = ``FRAMES`` clamped to 1 to 64. Reads back as written.
   * - 0x024
     - ``ENC_EXPECT``
     - RW
     - 0
     - ``[9:0]`` encoder words that software expects before a FIRST start
   * - 0x028
     - ``ENC_WORDS``
     - RO
     - 0
     - ``[9:0]`` encoder writes taken since reset or the last END_UTT, saturating at 1,023
   * - 0x02C
     - ``WATCHDOG``
     - RW
     - 0x0000FFFF
     - ``[23:0]`` score wait limit in ``clk`` cycles. 0 disables the watchdog.
   * - 0x030
     - ``START_TOKEN``
     - RW
     - 0
     - ``[9:0]`` token given to every beam by a FIRST start
   * - 0x034
     - ``LAMBDA``
     - RW
     - 0x00008080
     - ``[7:0]`` W_ATT and ``[15:8]`` W_CTC, unsigned Q8 (0x80 is 0.5)
   * - 0x038
     - ``STEP_CYCLES``
     - RO
     - 0
     - ``[23:0]`` cycles of the last completed step, from the edge that takes the START to the edge on which BUSY
       falls
   * - 0x03C
     - ``MERGE_CYCLES``
     - RO
     - 0
     - ``[7:0]`` cycles of the last completed step from the last needed score handshake to ``ctc_surv_valid``
   * - 0x040 to 0x070
     - ``RQ_x``
     - RW
     - 0
     - ``[15:0]`` scale (unsigned), ``[20:16]`` shift. One register per requantize point, listed below.
   * - 0x080 + 4n
     - ``BEAM_TOKEN[n]``
     - RO
     - 0
     - ``[9:0]`` token of beam ``n`` (``n`` = 0 to 3)
   * - 0x090 + 4n
     - ``BEAM_SCORE[n]``
     - RO
     - 0
     - ``[23:0]`` running score of beam ``n``, signed Q12, sign-extended to 32 bits

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Address
     - Register
     - Used for
   * - 0x040
     - ``RQ_Q``
     - Query projection
   * - 0x044
     - ``RQ_K``
     - Key projection
   * - 0x048
     - ``RQ_V``
     - Value projection
   * - 0x04C
     - ``RQ_SS``
     - Self scores (``rq24``)
   * - 0x050
     - ``RQ_SAV``
     - Self AV
   * - 0x054
     - ``RQ_SO``
     - Self output projection
   * - 0x058
     - ``RQ_CQ``
     - Cross query projection
   * - 0x05C
     - ``RQ_CS``
     - Cross scores (``rq24``)
   * - 0x060
     - ``RQ_CAV``
     - Cross AV
   * - 0x064
     - ``RQ_CO``
     - Cross output projection
   * - 0x068
     - ``RQ_F1``
     - Feed-forward up
   * - 0x06C
     - ``RQ_F2``
     - Feed-forward down
   * - 0x070
     - ``RQ_VOC``
     - Vocabulary projection (``rq24``)

With every ``RQ_x`` at its reset value of 0, every requantized value is 0, so you must program them before the first
step.

The core latches every configuration register (``EBASE``, ``WBASE``, ``FRAMES``, ``WATCHDOG``, ``START_TOKEN``,
``LAMBDA`` and the ``RQ_x``) when it takes a START. A write to one of them during a step takes effect at the next START.

``apb_irq`` is high while ``IRQ_STATUS.DONE`` and ``IRQ_EN[0]`` are both set, or while any ``ERR`` bit ``k`` and
``IRQ_EN[k+1]`` are both set.

Normal operation
----------------

A decode of one utterance runs as follows.

#. Program ``EBASE``, ``WBASE``, ``FRAMES``, ``START_TOKEN``, ``LAMBDA``, ``WATCHDOG``, the ``RQ_x`` registers and
   ``IRQ_EN``.
#. Let the NPU write the encoder keys and values through the encoder port, and program ``ENC_EXPECT`` with the number
   of words it writes. For ``F`` frames that is ``4F`` key words and 128 value words (``F`` up to 32) or 256 value
   words (``F`` above 32).
#. Write ``CTRL`` = 0x3 (START and FIRST). The block checks ``ENC_WORDS`` against ``ENC_EXPECT``, opens the
   utterance, closes the encoder port, and, when it takes the START, sets every beam's token to ``START_TOKEN`` and
   score to 0 and ``TOKEN_POS`` to 0. It then runs the first step.
#. Wait for the DONE interrupt or for ``STATUS.BUSY`` to fall with ``STATUS.DONE`` set. Read ``BEAM_TOKEN[n]`` and
   ``BEAM_SCORE[n]``. Clear ``IRQ_STATUS.DONE``.
#. Write ``CTRL`` = 0x1 (START) for each further step, up to ``TOKEN_POS`` = 24.
#. Write ``CTRL`` = 0x4 (END_UTT). The utterance closes, ``ENC_WORDS`` clears and the encoder port opens again.

A step ends in one of three ways.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - End
     - What you see
   * - Completed
     - The survivor list has been handshaken and the caches copied. BUSY falls on the 464th edge after the survivor
       handshake. On that edge the beam tokens and scores, ``TOKEN_POS`` and ``STEP_CYCLES`` take their new values
       and ``STATUS.DONE`` is set. ``IRQ_STATUS.DONE`` is set one cycle later. ``MERGE_CYCLES`` took its new value
       when the survivor list was handshaken.
   * - Failed
     - An AXI error or the watchdog ended the step. BUSY falls, the matching ``ERR`` bit is set, no survivor list is
       sent, and the beam state and ``TOKEN_POS`` are unchanged. DRAINING stays high until the drain is done. DRAINING
       rises on the edge on which the watchdog fires, and BUSY falls and ``ERR.WATCHDOG`` is set on the next edge.
       After an error response taken on edge B, BUSY falls and DRAINING rises on B + 1, and ``ERR.AXI`` is set on
       B + 2.
   * - Aborted
     - An ABORT ended the step. BUSY falls, DRAINING rises and ``STATUS.ABORTED`` is set on the edge that performs
       the ABORT. As for a failed step otherwise, except that no ``ERR`` bit is set.

DRAINING falls on the second edge after the last transfer that the drain waits for, the last ``axi_rlast`` beat or the
last answer to a sent candidate. After an ABORT or an AXI error it stays high for at least four edges.

``STATUS.DONE`` and ``STATUS.ABORTED`` describe the last step and are cleared when the next START is taken. A failed
or aborted step sets no ``IRQ_STATUS`` bit, so a step ended by ABORT raises no interrupt and you see it in ``STATUS``.

Commands
~~~~~~~~

A command is acted on when the core performs the ``CTRL`` write, against the state from before that edge, which is
the state that a read performed on the same edge returns. Each START is checked in the order of the table, and the
first row that applies decides. A refused START sets the named error bit on the next edge and changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - START case
     - Outcome
   * - BUSY or DRAINING is set
     - Refused with ``ERR.START_REFUSED``
   * - FIRST, with ``ENC_WORDS`` different from ``ENC_EXPECT``
     - Refused with ``ERR.ENC_COUNT``. The utterance stays closed and the encoder port stays open.
   * - FIRST, counts equal
     - Taken. This also restarts an open utterance from ``TOKEN_POS`` = 0 with the encoder data already written.
   * - Not FIRST, no utterance open
     - Refused with ``ERR.START_REFUSED``
   * - Not FIRST, ``TOKEN_POS`` = 24
     - Refused with ``ERR.CACHE_FULL``
   * - Not FIRST, otherwise
     - Taken. Restart a first step that failed or was aborted with FIRST. Without it, the four equal beams send 16
       candidates and survive as four copies of one hypothesis.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Other command
     - Outcome
   * - END_UTT while idle
     - The utterance closes, ``ENC_WORDS`` clears and ``enc_ready`` rises. The beams, ``TOKEN_POS``, DONE and ABORTED
       are kept. ``UTT_OPEN`` falls and ``ENC_WORDS`` clears on the edge that performs the write, and a write taken
       on that edge is counted after the clear. ``enc_ready`` rises on the next edge.
   * - END_UTT while BUSY or DRAINING
     - Ignored, with no error
   * - ABORT while idle or only DRAINING
     - Ignored. A drain ends only when it is complete or on ``rst_n``.
   * - ABORT while BUSY, before the survivor list is offered
     - Ends the step as aborted, with the drains below. No further candidate is offered. A candidate that is already
       offered stays offered until it is taken, and the drain waits for that transfer.
   * - ABORT while BUSY, once the survivor list is offered (``ctc_surv_valid`` high) and during the cache copy
     - Ignored. The step completes normally and ``STATUS.ABORTED`` stays 0, because the scorer may already have taken
       the survivors.
   * - More than one of START, END_UTT and ABORT in one write
     - Each bit is judged against the state before the write. START is checked as in the table above. END_UTT is
       acted on only when the block is idle, not draining, and the START of the same write is not taken. ABORT is
       acted on when BUSY is set. FIRST counts only with START.

APB slave
---------

The bridge in the ``apb_pclk`` domain takes each access in its access phase and passes it to the core by a four-phase
handshake.

#. In the access phase the bridge raises its request, held with the address, write flag and write data.
#. The core sees the request through a two-flop synchronizer and performs the access on its rising edge. It acts only
   on a request that it has seen low since its own reset.
#. The core raises its acknowledge, held with the read data.
#. The bridge sees the acknowledge through a two-flop synchronizer, drives ``apb_pready`` high for one cycle with
   ``apb_prdata``, and drops its request.
#. The core drops its acknowledge after it sees the request low. The bridge starts no new request until it has seen
   the acknowledge low.

``apb_pready`` is low at all other times, which gives the wait states. The core side of the handshake takes less than
one ``apb_pclk`` cycle, so an access normally ends after four wait states, or five when the acknowledge synchronizer
resolves a cycle late.

While the bridge sees the core in reset, it ends every access after one wait state with ``apb_pslverr`` = 1, and a read
then returns 0. The bridge's view of the core reset lags by up to three ``apb_pclk`` cycles, so an access that starts
just after the core leaves reset can still end with an error. If the acknowledge and the core's reset reach the bridge
together, the access may end either way, because the two synchronizers resolve apart. When the bridge sees both in
one cycle, the error wins. Read data that ends without an error is always the data of that access,
because the core's read-data register has no reset, is not opened by the reset through its clock gate, and loads only
for a newly accepted request.

``apb_irq`` is the core's interrupt level after a two-flop synchronizer and one more ``apb_pclk`` register. The core
changes its interrupt level on the same ``clk`` edge on which it raises the acknowledge of the write. The acknowledge
then passes two synchronizer flops and the ``apb_pready`` register, and the level passes three flops, so the two
arrive together unless one synchronizer resolves a cycle later than the other.

After a write that clears the last enabled cause, ``apb_irq`` therefore falls no later than the ``apb_pclk`` rising edge
on which the write completes (the edge that samples ``apb_pready`` high), so it may still be sampled high at that edge.
It is low in the ``apb_pclk`` cycle after the one in which ``apb_pready`` is high, and it may fall up to two cycles
before that edge. An interrupt handler that returns after the clearing write completes never sees a stale interrupt.

AXI read master
---------------

The master only reads. ``ARSIZE`` is 16 bytes, ``ARBURST`` is INCR and every read uses one ID, so the data
returns in order. These are AXI4 defaults and have no ports (see the integration notes).

Each step first reads the four embedding rows as bursts of 8 beats at ``EBASE + 128 * y_b``, beam 0 first, and then
the whole weight region as 1,152 bursts of 16 beats at ``WBASE``, ``WBASE + 256`` and so on up to ``WBASE + 0x47F00``.
No weight burst is sent before the step's embedding bursts. At most eight bursts are outstanding, and a weight burst
is sent only when a whole buffer half is reserved for it.

The master reserves space for every burst before it sends the address, so ``axi_rready`` is high whenever the core is
out of reset. A beat taken in the same cycle as an ABORT is discarded. ``axi_arvalid`` is held with its address and
length until ``axi_arready``. Each burst is closed by its ``axi_rlast`` beat.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``axi_rresp`` other than OKAY on any beat of a step
     - ``ERR.AXI`` is set and the step ends as failed. The master sends no further address, takes every outstanding
       beat up to each burst's ``axi_rlast``, and then DRAINING falls. The data of the failing step is discarded.
   * - ABORT while bursts are outstanding
     - The same drain, without ``ERR.AXI``
   * - Non-OKAY response on a beat taken during a drain
     - Ignored. Only the first error of a step sets ``ERR.AXI``, and an abort drain never sets it.
   * - ``rst_n`` with bursts outstanding
     - The master stops at once. The AXI link is reset with the block, so no beat of the old bursts arrives after the
       reset.

An AXI error always comes before the candidates are sent, because the last weight beat is used before the top-4 is
known, so an AXI error never needs a score drain.

Encoder write port
------------------

A write is taken in a cycle in which ``enc_valid`` and ``enc_ready`` are both high. ``enc_addr[8]`` = 0 writes word
``enc_addr[7:0]`` of the key memory and 1 writes the value memory, in the layouts of the specification.

``enc_ready`` is high whenever the core is out of reset and no utterance is open. It is low in reset and from the
accepted FIRST START until the END_UTT. Every write taken increments ``ENC_WORDS``, up to 1,023. A second write to one
address counts again, and the last write wins.

``enc_ready`` falls one cycle after the FIRST START is taken. A write taken in the cycle of the START or in the cycle
after it is stored and counted, but only after the START has checked ``ENC_WORDS`` against ``ENC_EXPECT``. You must
therefore finish the encoder writes before you start the utterance. Writes and step reads never meet, because a step
reads the encoder memories only in its cross-attention phases, long after the port has closed.

CTC scorer link
---------------

The link has three valid/ready channels in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Channel
     - Behaviour
   * - Candidates
     - One candidate per transfer, in index order, 16 per step (0 to 15) or 4 on a step started with FIRST (0 to 3).
       Candidate ``4b + r`` is rank ``r`` of beam ``b``.
   * - Scores
     - One score per transfer, in any order, each naming the candidate it answers. ``ctc_score_ready`` is high in every
       cycle except in reset, so scores are never held back.
   * - Survivors
     - One transfer per completed step, held until ``ctc_surv_ready``. ``ctc_surv_valid`` rises at most 9 cycles after
       the handshake of the last needed score, counting that handshake as cycle 0.

The merge completes when every sent candidate has been answered. The watchdog counts ``clk`` cycles from the last
candidate handshake (cycle 0) while any score is missing. The step completes if the last needed score is handshaken in
cycle ``WATCHDOG`` or earlier. Otherwise the watchdog fires in cycle ``WATCHDOG + 1`` and the step fails with
``ERR.WATCHDOG``. With ``WATCHDOG`` = 0 the block waits for the scores until ABORT or ``rst_n``.

After a step that sent candidates ends by the watchdog or by ABORT, the block drains scores. It keeps taking and
discarding scores until every sent candidate has been answered once, with ``STATUS.DRAINING`` high and every START
refused. Scores taken during the drain never enter a merge. If the scorer never answers, DRAINING stays high until
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Score case
     - Outcome
   * - First answer to a sent candidate of the running step
     - Taken into the merge. It may arrive before the last candidate is sent.
   * - Index of a candidate not sent in this step (including 4 to 15 on a first step, and an answer that comes
       before its candidate)
     - Dropped with ``ERR.SCORE_INDEX``
   * - Second answer to one candidate
     - Dropped with ``ERR.SCORE_INDEX``. The merge is unchanged.
   * - Missing answer
     - The watchdog ends the step, then the drain
   * - Late answer after the watchdog or an ABORT, to a sent candidate not yet answered
     - Taken and discarded by the drain, with no error
   * - Second answer, or an index never sent, during a drain
     - Dropped with ``ERR.SCORE_INDEX``
   * - Any score while no step waits and no drain runs
     - Dropped with ``ERR.SCORE_INDEX``
   * - Last answer handshaken in cycle ``WATCHDOG`` after the last candidate
     - Taken. The step completes.
   * - Last answer handshaken in cycle ``WATCHDOG + 1`` or later
     - The step has failed, and the answer is taken by the drain.
   * - Score while the core is in reset
     - Not taken (``ctc_score_ready`` is low)

Reset at the ports
------------------

No port accepts a transfer while the logic behind it is in reset. The minimum reset lengths are given in the
specification (32 ``clk`` and 8 ``apb_pclk`` cycles for ``rst_n``, 8 ``apb_pclk`` cycles for ``apb_presetn``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During ``rst_n``
     - During ``apb_presetn``
   * - ``axi_arvalid``, ``axi_rready``
     - Low
     - Unaffected
   * - ``enc_ready``
     - Low
     - Unaffected
   * - ``ctc_cand_valid``, ``ctc_surv_valid``, ``ctc_score_ready``
     - Low
     - Unaffected
   * - ``apb_pready``
     - Accesses end with ``apb_pslverr`` = 1
     - Low
   * - ``apb_irq``
     - Falls within four ``apb_pclk`` cycles
     - Low

A domain enters reset two or three edges of its clock after its reset pin falls, because assertion passes the two
ordinary flops behind the synchronizer. Registers behind a clock gate reset one edge later, once the gate has opened. It
leaves reset four or five edges after the pin rises. The ports of the core domain open when it leaves reset. An access
in the first cycle after that is served normally, except that the APB bridge may still end it with an error for up to
three ``apb_pclk`` cycles.

Concurrent requests
-------------------

The core performs each register access on one ``clk`` edge. A read returns the register values from before that edge,
and a write or a command acts on the state from before it. A change that the core makes on the same edge (an error
bit, ``IRQ_STATUS.DONE``, the fall of BUSY, the rise of ``ctc_surv_valid``) is therefore not seen by that access, and
a clear never loses it. The table gives the outcome wherever two requests can meet on one register, port or memory.
The last column names the testbench run (``+test=NAME``) and the line that the run prints for the step. The
testbench locates the edge that performs an access from an ``ENC_WORDS`` read while the encoder port takes a write on
every edge, and places the other request a given number of edges before or after it.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Requests
     - Outcome
     - Test and step
   * - ``ERR`` or ``IRQ_STATUS`` clear and the event that sets the same bit, on one edge
     - The event wins and the bit stays set. A clear on a later edge clears it. ``IRQ_STATUS.DONE`` is set on the
       edge after BUSY falls, so a clear performed on that edge leaves DONE set and a clear one edge later clears it.
     - ``full_utterance``: "IRQ_STATUS clear against the fall of BUSY" (0 to 3 edges after it), "IRQ_STATUS read
       against the fall of BUSY" and "START and DONE clear against reads on the same edge". ``config``: "ERR clear
       against a new SCORE_INDEX event", which shows the order only, because the delay from a score to its ``ERR``
       bit is not seen at the ports.
   * - ``ERR`` clear of one bit and an event on another bit, on one edge
     - Both act. The written bit is cleared and the other bit is set.
     - ``config``: "ERR clear against a new SCORE_INDEX event" (ENC_COUNT cleared while a score is taken 4 edges
       before to 4 edges after the write)
   * - Write to a read-only register while the core updates it
     - The write is ignored. ``ENC_WORDS`` counts every encoder write taken around it.
     - ``encoder``: "APB write to ENC_WORDS while encoder writes are counted in every cycle"
   * - Register read and the end of a step
     - A read performed on the edge on which BUSY falls returns BUSY 1, the old ``TOKEN_POS`` and DONE 0. From the
       next edge on, a read returns BUSY 0 with the new beams, ``TOKEN_POS``, ``STEP_CYCLES`` and ``STATUS.DONE``.
     - ``full_utterance``: "STATUS read against the fall of BUSY". Every run: the first ``STATUS`` read with BUSY low
       after each step.
   * - Configuration write and a running step
     - Order free. The step uses the values latched at its START, and the write takes effect at the next START.
     - ``config``: the ``frames_clamp`` steps (each step's registers written while the step before runs) and the
       ``saturation`` steps (random configuration writes during every step)
   * - Configuration write and START
     - Never meet. The bridge passes one access at a time, so their APB order decides.
     - ``config``: the ``frames_clamp`` steps
   * - START while BUSY or DRAINING
     - Refused with ``ERR.START_REFUSED``. The step or the drain goes on unchanged.
     - ``config``: ``saturation`` step 1. ``ctc_faults``: step 0 (score drain) and "START against the end of a
       drain" (performed on the edge on which DRAINING falls). ``axi_faults``: "abort in the score wait".
   * - START and the fall of BUSY at the end of a step
     - A START performed before or on the edge on which BUSY falls is refused. A START performed on a later edge is
       taken, and the step reads the embeddings of the new beams. Wait for BUSY and DRAINING to be low before you
       write START.
     - ``full_utterance``: "START against the fall of BUSY" (1 edge before, on and 1 edge after it) and "START and
       DONE clear against reads on the same edge"
   * - END_UTT while BUSY or DRAINING
     - Ignored. The utterance stays open. An END_UTT performed on the edge on which BUSY or DRAINING falls is ignored
       too, and one performed on a later edge closes the utterance.
     - ``encoder``: step 2 (BUSY). ``axi_faults``: "abort in the score wait" (DRAINING). ``full_utterance``: "END_UTT
       against the fall of BUSY" (on and 1 edge after it). ``ctc_faults``: "END_UTT against the end of a drain" (on and
       1 edge after the edge on which DRAINING falls).
   * - ABORT and the end of the merge
     - An ABORT performed before or on the edge on which ``ctc_surv_valid`` would rise ends the step as aborted, and
       ``ctc_surv_valid`` stays low. An ABORT performed while ``ctc_surv_valid`` is high is ignored and the step
       completes.
     - ``full_utterance``: "ABORT against the end of the merge" (``ctc_surv_valid`` due 1 edge before, on and 1 edge
       after the ABORT), steps 1 to 6 (survivor handshake 2 to 7 edges after the request). ``axi_faults``: "abort
       with the survivors offered".
   * - ABORT and the watchdog
     - An ABORT performed before or on the edge on which the watchdog fires ends the step as aborted, with no ``ERR``
       bit. An ABORT performed on a later edge is ignored and the step fails with ``ERR.WATCHDOG``, although a read
       performed on the edge after the watchdog fires still returns BUSY 1.
     - ``ctc_faults``: "ABORT against the watchdog" (2 edges before to 1 edge after it fires) and "STATUS read against
       the watchdog" (0 to 2 edges after it fires)
   * - ABORT with a candidate offered
     - The candidate stays offered until it is taken, and no further candidate follows. A candidate taken on the
       ABORT's edge is the last one.
     - ``axi_faults``: "abort with a candidate offered" and "ABORT while candidates are sent"
   * - ABORT while idle or only DRAINING
     - Ignored
     - ``axi_faults``: "ABORT while idle". ``ctc_faults``: step 3 (score drain).
   * - AXI beat and ABORT on one edge
     - The beat is discarded and counted by the drain, and an error response on it sets no ``ERR`` bit. An error
       response taken one edge before the ABORT fails the step with ``ERR.AXI``, and the ABORT is ignored. DRAINING
       falls after the ``axi_rlast`` beat of every burst accepted, including an address that was held on
       ``axi_arvalid`` when the ABORT was performed. No new address is presented on the ABORT's edge or later.
     - ``axi_faults``: "ABORT against the last beat" (the last beat owed taken 1 edge before, on and 1 edge after
       the ABORT), "ABORT against an error response on the last beat" (1 edge before and on the ABORT) and "ABORT
       before a new burst" (1 and 2 edges before the address would rise)
   * - Error response during a drain
     - Ignored, as in the table of the AXI read master
     - ``axi_faults``: "abort after 100 bursts"
   * - Encoder write and the step's reads of the encoder memories
     - Never meet. ``enc_ready`` is low while an utterance is open, so a write offered through a whole step is not
       taken and the step's results are unchanged.
     - ``encoder``: "encoder write to key word 0 offered through step 3"
   * - Encoder write and a FIRST START
     - A write taken before the START's edge is counted before the check, so it refuses the START when it makes
       ``ENC_WORDS`` differ from ``ENC_EXPECT``. Writes taken on the START's edge and on the next edge are stored and
       counted after the check. ``enc_ready`` falls on that next edge.
     - ``encoder``: "encoder writes from -1 edges after the FIRST START", from 0 and 1 edges, and "encoder writes on
       and after the FIRST START stored and counted"
   * - Encoder write and END_UTT
     - The clear acts on the count from before the END_UTT's edge, so every write taken on that edge or later is
       counted.
     - ``encoder``: "END_UTT against encoder writes on every edge from 3 edges before to 3 edges after it"
   * - Scores and the merge, the watchdog or a drain
     - As in the score case table of the CTC scorer link
     - ``ctc_faults``: steps 0 to 5
   * - Cache copy and lane reads
     - Never meet. The copy runs after the merge and before the step ends.
     - Every run: each step's beams against the reference model
   * - ``rst_n`` in the setup or access phase of an APB access
     - The access ends with ``apb_pslverr`` = 1 and read data 0.
     - ``resets``: "core reset asserted in each core cycle of an APB read", and of a write
   * - ``rst_n`` in a wait state of an APB access
     - The access ends with ``apb_pslverr`` = 1, or normally with its own read data when the core performed it
       before entering reset. A write performed then is cleared by the reset. No access is performed after the reset.
     - ``resets``: "core reset asserted in each core cycle of an APB read", and of a write
   * - Release of ``rst_n`` around an APB write
     - A write that ends with ``apb_pslverr`` = 1 has not taken effect, and one that ends normally has. An access may
       end with the error for up to three ``apb_pclk`` cycles after the core leaves reset.
     - ``resets``: "core reset released in each core cycle around an APB write"
   * - ``apb_presetn`` in any cycle of an APB access
     - The access is dropped. A write has taken effect once or not at all, and a START has started at most one step.
     - ``resets``: "APB reset swept over" a write and a read, and over a START write
   * - ``rst_n`` with bursts outstanding, and transfers offered as it ends
     - The master stops and no old beat arrives. An encoder write and a score offered in the first cycle after the
       release are taken once.
     - ``axi_faults``: "core reset with bursts outstanding". ``resets``: "core reset in step 1".
