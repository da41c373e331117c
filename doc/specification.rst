Sousse-ARD specification
========================

Sousse-ARD is the attention rescoring beam decoder of a smart-speaker speech recognition SoC. It runs one step of a
joint CTC and attention beam search for four beams each time software starts it. Each beam owns a lane that runs every
matrix-vector product of a one-layer transformer decoder for that beam. The lanes turn the beam's last token into a
score for each of the 1,024 vocabulary tokens. A top-k unit keeps each beam's best four tokens and sends the sixteen
candidates to the CTC prefix scorer outside the block. When the CTC scores return, the block joins them with its own
scores, keeps the best four candidates as the new beams, and copies the lanes' caches so that each lane follows its
parent beam.

The block is a flat ASAP7 design clocked at 1.06 GHz (943 ps), with eight SRAM macros. The frozen synthesis (RTL freeze,
below) holds 94,361 standard cells (12,494.0 um2), within the specification's sign-off limit of 98,000 cells. Its ports and
registers are given in the interface document, and its connection to the SoC in the integration notes.

Decoder model
-------------

The decoder has one layer with these sizes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Package parameter
   * - Beams (lanes)
     - 4
     - ``ARD_BEAMS``
   * - Model width
     - 128
     - ``ARD_DMODEL``
   * - Feed-forward width
     - 256
     - ``ARD_DFF``
   * - Vocabulary
     - 1,024
     - ``ARD_VOCAB``
   * - Tokens per hypothesis
     - 24 at most
     - ``ARD_MAX_TOKENS``
   * - Encoder frames
     - 64 at most
     - ``ARD_MAX_FRAMES``
   * - Multipliers per lane (``M``)
     - 6 (legal 6 to 12)
     - ``ARD_LANE_MULTS``

The parameters sit in the package ``ard_pkg``. ``M`` was set once, from the first synthesis (run 01), to the value
that brings the cell count nearest the planned 49,000. That run gave 98,154 cells at ``M`` = 8 and 85,096 at ``M`` = 6,
so every legal value is above the plan and ``M`` is 6. The planned size is corrected to the measured count. The RTL
must build and pass its testbench at every ``M`` from 6 to 12. ``M`` can also be set at build time with the
``ARD_LANE_MULTS`` macro.

One step
~~~~~~~~

A step runs the following sequence for each beam ``b`` (0 to 3) at token position ``t`` (0 to 23, the value of
``TOKEN_POS`` when the step starts) with the beam's last token ``y_b``. The arithmetic functions are defined in the
next section. Every matrix ``W`` is stored row-major, and ``mv(W, v)[r]`` is the dot product of row ``r`` with ``v``.

#. The embedding row of ``y_b`` is fetched over AXI as ``x0`` (128 bytes).
#. ``h = rmsnorm(x0)``.
#. ``q = rq8(mv(Wq, h), RQ_Q)``, ``k = rq8(mv(Wk, h), RQ_K)`` and ``v = rq8(mv(Wv, h), RQ_V)``. The key and value
   are appended to the lane's cache at token ``t``.
#. Self scores ``s_i = rq24(dot(q, K[i]), RQ_SS)`` are formed for ``i`` = 0 to ``t``. The softmax unit runs over
   them in index order and gives ``p_i = PROB(s_i)``.
#. ``o_j = rq8(sum of p_i * V[i][j] over i <= t, RQ_SAV)`` for ``j`` = 0 to 127.
#. ``x1 = sat(x0 + rq8(mv(Wso, o), RQ_SO), 8)``, element by element.
#. ``h = rmsnorm(x1)`` and ``cq = rq8(mv(Wcq, h), RQ_CQ)``.
#. Cross scores ``c_f = rq24(dot(cq, Kenc[f]), RQ_CS)`` are formed for ``f`` = 0 to ``F - 1``, where ``F`` is
   ``FRAMES`` clamped to 1 to 64. The softmax gives ``p_f``.
#. ``co_j = rq8(sum of p_f * Venc[f][j] over f < F, RQ_CAV)``.
#. ``x2 = sat(x1 + rq8(mv(Wco, co), RQ_CO), 8)``.
#. ``h = rmsnorm(x2)``, ``u = max(0, rq8(mv(W1, h), RQ_F1))`` (256 values) and
   ``x3 = sat(x2 + rq8(mv(W2, u), RQ_F2), 8)``.
#. ``h = rmsnorm(x3)`` and ``z_v = rq24(dot(Wvoc[v], h), RQ_VOC)`` for ``v`` = 0 to 1,023. The softmax unit takes
   every ``z_v`` in index order and gives ``L``.
#. The top-k unit keeps the four largest ``z_v`` of the beam in descending order, with ties going to the lower token
   index. The attention log-probability of rank ``r`` is ``attlp = sat(z - L, 24)``.
#. Candidate ``c = 4b + r`` carries the token of rank ``r`` of beam ``b``. On a step started with FIRST every beam
   holds the same token, so only beam 0's candidates (0 to 3) are sent.
#. The CTC scorer returns a score ``ctc_c`` for every sent candidate, and the joint score is formed as described
   under `Joint score and merge`_.
#. The four best joint scores become survivors 0 to 3, best first.
#. New beam ``n`` takes its parent ``s_n >> 2``, its token and its joint score from survivor ``n``. Lane ``n``'s cache
   (words 0 to 223) becomes a copy of the parent lane's cache as it stands after the append of item 3.
#. ``TOKEN_POS`` becomes ``t + 1``.

The Python reference model in ``model/`` is the executable form of this sequence and of the arithmetic. It is bit
exact, and the testbench compares the block against it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Unit
     - Module
     - Contents
   * - Lane (four)
     - ``ard_lane`` (``u_lane0`` to ``u_lane3``)
     - Receive registers for commands, weights and embedding beats, cache operation register and read capture
       register beside the cache macro, two 256-bit operand registers, operand aligner, ``M`` multipliers, adder
       tree, accumulator, result register, write packer
   * - Cache copy
     - ``ard_copy``
     - 4 x 4 crossbar of 256-bit words between the lanes; each quarter of the words takes its select from one of
       four equal copies of the sequencer's copy-select register
   * - Encoder port
     - ``ard_enc``
     - Write register, key and value capture registers, 256-bit broadcast register
   * - Weight stream
     - ``ard_axi_rd``, ``ard_wbuf``
     - AXI read master, ping-pong buffer control, 128-bit weight broadcast register
   * - Softmax
     - ``ard_softmax``
     - Four beam states (running max and sum), exp and log tables
   * - Requantize
     - ``ard_requant``
     - Scale, shift, rounding and saturation, RMS norm with the reciprocal square root table, residual add
   * - Top-k and merge
     - ``ard_topk``
     - Best four tokens per beam, CTC link, joint score, merge of 16 candidates into 4
   * - Sequencer and registers
     - ``ard_seq`` (with ``ard_walign``), ``ard_regs``, ``ard_apb_bridge``
     - Phase control, cache addresses and read destinations for every lane, weight byte aligner, register file in
       the core domain, APB bridge in the ``apb_pclk`` domain

Cache addresses and read destinations are generated once in the sequencer and broadcast to the lanes. The weight byte
aligner (``u_walign``) takes the 128-bit weight beats and gives each lane an ``M``-byte weight word a cycle.

Every signal between the centre units and a corner lane has a register at the sending side and another beside the
lane. This holds for lane commands, weights, embedding beats, write-backs, copy words and lane results. Broadcast
registers are duplicated per lane (``g_lane_cmd[N].copy_*``, ``g_lane_chunk[N].copy_chunk*``,
``u_walign.weight_data[N]`` and ``u_requant.wb_lane_*``), so that each copy drives only its own lane. The synthesis
script marks them to be kept apart, but its selection (``flow/synth.tcl``) reaches only ``u_walign.weight_data``. In
the frozen netlist the other copies are merged into lane 0's, and lanes 1 to 3 take them through buffers
(``runs/16-release-build.rst``).

The plan gave about 47,400 cells for these units at ``M`` = 8. The first synthesis found the estimates low, mostly in
the registers, and the record of run 01 compares the units with the plan.

Lane pipeline
~~~~~~~~~~~~~

The multiply-accumulate pipeline of a lane has four stages.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - S0
     - Operand staging of ``M`` weight bytes and ``M`` activation bytes
   * - S1
     - ``M`` signed 8 x 8 multiplies into the product register
   * - S2
     - Adder tree over the ``M`` products in two registered levels (sums of four, then the total)
   * - S3
     - 32-bit accumulate in two 16-bit halves. The carry out of the low half is registered and enters the high half
       a cycle later.

The result register adds the last carry when it takes the accumulator at the end of a row. A dot product of length
``n`` takes ``R(n) = ceil(n / M)`` cycles, and the tail of the last group is padded with zeros.

No stall signal reaches the lanes. The requantize unit takes one element a cycle, and four lanes can finish rows
faster than that (self AV finishes a row every ``R(24)`` cycles in each lane). The sequencer therefore spaces row ends
at least 4 cycles apart in every phase, so the requantize unit is never offered more than one element a cycle. When
the weight buffer runs short, the sequencer holds its generator, and the gap travels down the lane pipeline as
invalid cycles.

Self scores and self AV need a cache word (key or value) and an activation word (``q`` or ``p``) from the same
single-port macro. The lane reads them on alternate cycles into its two operand registers. The value append is a
read-modify-write of words 96 to 223 through the same registers, because the macro has no write mask.

The write packer places each write-back byte by shift and mask, not by a variable part-select. Yosys writes such a
part-select as a shift by a negative amount, and Verilator returns 0 for the whole select when it starts below bit 0
(verilator/verilator issue 1027), so the RTL as Yosys reads it would simulate differently.

The encoder and cache macros have an access of 218 ps (240 ps with the 10% derate that the timer applies to a
typical-only view). Their read data is captured in registers beside the macro pins, and the broadcast registers then
take a full cycle to reach the lanes. An encoder read therefore reaches the broadcast register exactly three cycles
after the read is requested.

Unit interfaces
~~~~~~~~~~~~~~~

Control signals are registered at the side that produces them unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Stream
     - From, to
     - Signals and timing
   * - Weight beats
     - ``ard_wbuf`` to ``ard_walign``
     - ``wbuf_valid`` and ``wbuf_data[127:0]`` (the weight broadcast register). ``wbuf_pop`` from the aligner takes
       the current beat, and the next one appears one cycle later or when it arrives. Beats are in AXI order.
   * - Weight words
     - ``ard_walign`` to lanes
     - ``weight_data[N]``, one ``M``-byte word a cycle for each lane, from a register copy of its own
   * - Lane commands
     - ``ard_seq`` to lanes
     - Cache operation (``mem_valid``, ``mem_write``, ``mem_addr``), operand loads and chunk controls, from a
       register copy for each lane. The lane registers them again beside its macro.
   * - Embedding beats
     - ``ard_axi_rd`` to lanes
     - ``emb_valid``, ``emb_beam[1:0]``, ``emb_beat[2:0]`` and ``emb_data[127:0]``, one beat a cycle with no
       back-pressure. Each lane writes its own beam's beats into scratch.
   * - Step control of the read master
     - ``ard_seq`` to ``ard_axi_rd``
     - ``step_start`` (pulse), the four step tokens, ``ebase``, ``wbase`` and ``abort`` (pulse). The master returns
       ``axi_error`` (pulse on the first bad response), ``axi_idle`` (no burst outstanding) and ``emb_done`` (all 32
       embedding beats in).
   * - Encoder reads
     - ``ard_seq`` to ``ard_enc``
     - ``enc_rd_en``, ``enc_rd_kv`` (0 keys, 1 values) and ``enc_rd_addr[7:0]``. ``enc_bcast[255:0]`` holds the word
       exactly 3 cycles after ``enc_rd_en``. ``utt_open`` (level) holds ``enc_ready`` low, ``enc_count_clear`` (pulse)
       clears the count, and ``enc_words[9:0]`` goes to the registers.
   * - Scores
     - ``ard_requant`` to ``ard_softmax`` and ``ard_topk``
     - ``score_valid``, ``score_lane[1:0]``, ``score_index[9:0]``, ``score_value[23:0]`` and ``score_dest`` (0
       attention, 1 vocabulary), one score a cycle. Vocabulary scores also go to the top-k unit, in index order for
       each beam.
   * - Softmax commands
     - ``ard_seq`` to ``ard_softmax``
     - ``sm_clear`` and ``sm_finish`` (pulses for all four beams). ``sm_done`` pulses exactly 8 cycles after
       ``sm_finish``, and ``L_value`` for each beam is held until the next clear.
   * - Probability pass
     - ``ard_seq`` and ``ard_requant`` to ``ard_softmax``
     - ``prob_in_valid``, ``prob_lane``, ``prob_index`` and ``prob_score[23:0]``. ``prob_out_valid``, ``prob_out_lane``,
       ``prob_out_index`` and ``prob_out_p[6:0]`` follow exactly 2 cycles later, with no back-pressure.
   * - Top-k control
     - ``ard_seq`` to ``ard_topk``
     - ``tk_clear`` (pulse at the start of the vocabulary phase), ``tk_send`` (pulse after the vocabulary ``sm_done``),
       ``first_step`` (level latched at START), the four beam scores, ``lambda_att``, ``lambda_ctc``, ``watchdog`` and
       ``abort`` (pulse).
   * - Top-k results
     - ``ard_topk`` to ``ard_seq``
     - ``tk_done`` (pulse after the survivor handshake, with each survivor's parent, token and score valid from then),
       ``tk_fail`` (pulse when the watchdog or an abort ends the step without a merge), ``tk_draining`` (level),
       ``err_score_index`` and ``err_watchdog`` (pulses), and ``merge_cycles[7:0]`` with ``tk_done``. ``ard_topk`` owns
       every ``ctc_*`` port.
   * - Register access
     - ``ard_apb_bridge`` to ``ard_regs``
     - ``req_sync`` (synchronized request level), ``req_write``, ``req_addr[11:2]`` and ``req_wdata[31:0]``, held by the
       bridge while the request is high. ``ard_regs`` returns the ``ack`` level and ``rdata[31:0]``.
   * - Tables
     - Generated ROMs
     - ``ard_exp_rom`` (``[7:0]`` in, ``[16:0]`` out), ``ard_ln_rom`` (``[7:0]`` in, ``[11:0]`` out) and
       ``ard_rsqrt_rom`` (``[6:0]`` in, ``[15:0]`` out), each a combinational case statement.

Arithmetic
----------

Weights and activations are INT8, accumulation is 32-bit two's complement, and scores are 24-bit signed with 12
fraction bits (Q12). Eight-bit quantization cuts weight bandwidth and multiplier area against wider formats (*A Survey
of Approximate Computing: From Arithmetic Units Design to High-Level Applications*, section 2.4.1). The multipliers are
signed by signed everywhere. Probabilities are unsigned values 0 to 127 (meaning ``p / 128``) held as non-negative
INT8. The accumulator wraps on overflow in the RTL and in the model, although INT8 data never reaches that range.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - ``rne(v, s)``
     - ``v / 2^s`` rounded to nearest, ties to even. With ``q = v >> s`` (arithmetic shift), ``r = v - (q << s)``
       and ``half = 1 << (s - 1)``, ``q`` is incremented when ``r > half``, or when ``r == half`` and ``q`` is odd.
       ``rne(v, 0) = v``.
   * - ``sat(v, bits)``
     - Clamp to ``-2^(bits-1)`` .. ``2^(bits-1) - 1``
   * - ``rq8(acc, scale, shift)``
     - ``sat(rne(acc * scale, shift), 8)``
   * - ``rq24(acc, scale, shift)``
     - ``sat(rne(acc * scale, shift), 24)``

``acc`` is the signed 32-bit accumulator, ``scale`` is a 16-bit unsigned value (0 to 65,535) and ``shift`` is 0 to
31. The product ``acc * scale`` is exact in 48 signed bits. Each use of ``rq8`` or ``rq24`` takes its scale and shift
from one of the thirteen ``RQ_x`` registers.

The requantize unit forms the product in four pipeline stages (nibble products, byte products, half sums and the
48-bit product), then rounds, saturates and rectifies. The residual adds of items 6, 10 and 11 of the step are fused
into the SO, CO and F2 requantize passes.

Tables
~~~~~~

The exp, log and reciprocal square root tables are defined by ``model/ard_tables.py``. The RTL tables
(``ard_exp_rom``, ``ard_ln_rom``, ``ard_rsqrt_rom``) are generated from it by ``model/gen_rtl_tables.py``, and both are
committed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Table
     - Entries
     - Value (Python ``round`` of the float)
     - Output
   * - ``EXP[k]``
     - 256
     - ``round(32768 * exp(-k / 16))``
     - 17 bits unsigned, ``EXP[0]`` = 32,768
   * - ``LN[f]``
     - 256
     - ``round(4096 * ln(1 + f / 256))``
     - 12 bits, Q12
   * - ``RSQ[idx]``
     - 128
     - ``round(32768 / sqrt((1 + f6 / 64) * (2 if odd else 1)))`` with ``idx = (odd << 6) | f6``
     - 16 bits unsigned

Two lookups are built on them.

* ``exp_q15(d)`` for a Q12 difference ``d <= 0`` uses ``k = min((-d) >> 8, 255)`` and returns ``EXP[k]``. One step of
  ``k`` is 1/16 in natural units, so the table covers differences down to about -16.
* ``ln_q12(S)`` for ``S >= 1`` (a Q15 sum) uses ``e = floor(log2 S)`` and ``f = ((S << 8) >> e) & 255``, and returns
  ``(e - 15) * 2839 + LN[f]``. 2,839 is ``round(4096 ln 2)``.

RMS norm
~~~~~~~~

``rmsnorm(x)`` scales an INT8 vector of 128 values to a root mean square of about 32.

#. The lane forms ``ss = x . x`` as an ordinary dot product of length 128, and ``mean = ss >> 7``. ``ss`` is at most
   2^21, so ``mean`` is at most 2^14.
#. If ``mean`` is 0, every output is 0.
#. Otherwise ``e = floor(log2 mean)`` (0 to 14), ``f6 = ((mean << 6) >> e) & 63`` and
   ``idx = ((e & 1) << 6) | f6``.
#. ``h_i = sat(rne(x_i * RSQ[idx], 10 + (e >> 1)), 8)``.

``RSQ`` carries the odd half of the exponent, and the shift carries the even half. The product of ``x_i`` and
``RSQ[idx]`` is about ``32768 * x_i / rms(x)`` scaled by ``2^(e >> 1)``, and the shift of ``10 + (e >> 1)`` leaves
``32 * x_i / rms(x)``.

Online softmax
~~~~~~~~~~~~~~

The softmax unit keeps one state per beam, a running maximum ``m`` (Q12, 24 bits signed) and a running sum ``S`` (Q15,
26 bits unsigned). A sum over the 1,024 vocabulary scores is at most ``1024 * 32768 = 2^25``, which fits 26 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Effect
   * - ``CLEAR``
     - ``m = -2^23`` and ``S = 0``
   * - ``UPDATE(s)``
     - If ``S == 0``, then ``m = s`` and ``S = 32768``. Else if ``s > m``, then
       ``S = ((S * exp_q15(m - s)) >> 15) + 32768`` and ``m = s``. Else ``S = S + exp_q15(s - m)``. The product is
       at most 42 bits, and the shift truncates.
   * - ``FINISH``
     - ``L = sat(m + ln_q12(S), 24)``
   * - ``PROB(s)``
     - ``d = s - L`` clamped to at most 0, then ``p = min(exp_q15(d) >> 8, 127)``

Scores are taken in index order (0, 1, 2 and so on). The result depends on that order, so the RTL must keep it.
``L`` is ready exactly 8 cycles after ``FINISH``. A probability returns exactly 2 cycles after its score is fed back.
``FINISH`` with no ``UPDATE`` since the clear gives ``L = m``, which is -2^23.

The unit reads and writes the running maximum over two cycles and the sum over four. Scores of one beam must
therefore be at least 3 cycles apart, and the sequencer gives them 4.

The vocabulary log-probability ``z - L`` is needed only for the sixteen candidates, so the logits are never stored. The
softmax unit updates its state as each ``z_v`` arrives, while the top-k unit inserts the same score into its list.

Joint score and merge
~~~~~~~~~~~~~~~~~~~~~

The joint score of candidate ``c`` of beam ``b`` is::

   joint_c = sat(score_b + rne(W_ATT * attlp_c + W_CTC * ctc_c, 8), 24)

``W_ATT`` and ``W_CTC`` are unsigned 8-bit Q8 weights from the ``LAMBDA`` register (reset 0x80 each, which is 0.5).
``score_b`` is beam ``b``'s running score, 0 for every beam on the first step. The sum of products is exact in at most
34 signed bits.

The top-k unit weights each CTC score as it arrives and inserts the joint score into a sorted list of four, ties
going to the lower candidate index. The merge completes when every sent candidate's index has been received, judged on
a mask of received indices and never on a count. ``ctc_surv_valid`` rises at most 9 cycles after the handshake of the
last needed score. ``MERGE_CYCLES`` reports that interval for the last step.

Survivor ``n`` names candidate ``s_n``. The new beam ``n`` takes parent lane ``s_n >> 2``, token rank ``s_n & 3`` of
that parent, and running score ``joint``.

Step schedule
-------------

The sequencer runs the step as a fixed series of phases. The matrix phases take one row per ``R(n)`` cycles in each
lane, with all four lanes working on their own beams in parallel and the weights broadcast to all four. The table
gives each phase at ``M`` = 6, where ``R(128)`` = 22, ``R(256)`` = 43, ``R(64)`` = 11 and ``R(24)`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Phase
     - Rows x cycles a row
     - Cycles at ``M`` = 6
   * - Q, K and V projections
     - 384 x 22
     - 8,448
   * - Self scores (24 tokens)
     - 24 x 22
     - 528
   * - Self AV
     - 128 x 4
     - 512
   * - Self output projection and residual add
     - 128 x 22
     - 2,816
   * - Cross query and cross output projections
     - 256 x 22
     - 5,632
   * - Cross scores (64 frames)
     - 64 x 22
     - 1,408
   * - Cross AV
     - 128 x 11
     - 1,408
   * - Feed-forward up and down
     - 256 x 22 + 128 x 43
     - 11,136
   * - Vocabulary projection
     - 1,024 x 22
     - 22,528
   * - Four RMS norms, each an ``x . x`` product and 512 elements at one a cycle
     - 4 x (22 + 512)
     - 2,136
   * - Probability passes, embedding fetch, CTC exchange, cache copy, phase fill
     -
     - about 1,600
   * - Total
     -
     - about 58,150

Self AV is budgeted at four cycles a row, which at ``M`` = 6 equals ``R(24)``, because four lanes share the requantize
unit at one element a cycle. The residual adds cost no phase of their own, because they are fused into the SO, CO and
F2 requantize passes. The matrix phases add up to 54,416 cycles. The last row is an estimate.

The specification's bound is 52,000 cycles at ``M`` = 8 and scales as ``416,000 / M``. The workload run gives these
steps, at ``M`` = 8 and 12 built by ``scripts/bench_lane_mults.sh``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 16 20

   * - ``M``
     - Measured cycles
     - Source
     - Bound
     - Margin
   * - 6
     - 58,054
     - Workload run, ``FIGURE step_cycles``
     - 69,333
     - 11,279 (16%)
   * - 8
     - 43,256
     - Workload run at ``M`` = 8
     - 52,000
     - 8,744 (17%)
   * - 12
     - 31,183
     - Workload run at ``M`` = 12
     - 34,667
     - 3,484 (10%)

The merge takes 8 cycles in the workload run (``FIGURE merge_cycles``) against the bound of 9.

The testbench reports the longest step of the workload run as ``FIGURE step_cycles``, ``M`` as ``FIGURE lane_mults``
and the longest merge interval as ``FIGURE merge_cycles``. ``STEP_CYCLES`` and ``MERGE_CYCLES`` give the same figures
for the last step. ``STEP_CYCLES`` counts from the cycle in which the START is taken to the first cycle with BUSY low.
A measurement at the ports, from the completion of the START write to the rise of ``apb_irq``, is about 10 cycles
shorter, and the testbench compares the two with a tolerance of 24 cycles.

Weight stream
~~~~~~~~~~~~~

A step reads 294,912 bytes of weights and 512 bytes of embeddings, which is 18,464 beats of 16 bytes. The weight
phases take 50,560 cycles at ``M`` = 6, since the lanes use at most ``M`` bytes a cycle. The AXI port is therefore about
36% busy in the weight phases at ``M`` = 6 and about 73% at ``M`` = 12.

The weight buffer is flushed when a step starts and when an abort or an AXI error ends one. The first weight beat
reaches the lanes once the first half (16 bursts) is written, about 360 cycles after the step starts.

The read master keeps up to eight bursts of 16 beats outstanding, which covers a memory latency of 128 beats at full
rate. It sends a weight burst only into a whole free buffer half, so a half is reserved before its 16 bursts go out,
and every beat that returns has a place to go. Embedding beats never use the buffer. They go from the AXI data
register straight to the lanes, each lane taking its own beam's eight beats. No weight burst of a step is sent before
that step's four embedding bursts, so a scorer that answers late can never leave the buffer full of weights that the
lanes cannot yet use.

The last weight beat of a step is consumed by the vocabulary projection, before the top-k unit knows its candidates.
Every AXI burst of a step has therefore returned before the first candidate is sent.

``axi_rready`` is high whenever the core is out of reset. A beat taken in the same cycle as an abort is discarded.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 22 53

   * - Instances
     - Macro
     - Contents
   * - ``u_enc_k``, ``u_enc_v``
     - fakeram7_256x256
     - Encoder keys and values, 64 frames of 128 values
   * - ``u_lane0.u_cache`` to ``u_lane3.u_cache``
     - fakeram7_256x256
     - The beam's self-attention keys and values for 24 tokens, and scratch
   * - ``u_wbuf0``, ``u_wbuf1``
     - fakeram_256x128
     - Ping-pong weight buffer, one 4 KB half each

Every macro sits behind a wrapper (``ard_sram_256x256`` or ``ard_sram_256x128``) with the ports ``clk``, ``ce``,
``we``, ``addr[7:0]``, ``wdata`` and ``rdata``. Read data is valid in the cycle after ``ce`` with ``we`` low. The
simulation uses a behavioural model of the project's own, because the kit ships a stub and a model that ORs writes.

In every layout below you find byte ``i`` of a 256-bit word at bits ``[8i+7:8i]``.

Encoder memories
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Macro
     - Words
     - Contents
   * - ``u_enc_k``
     - ``4f`` to ``4f + 3``
     - Key of frame ``f``. Word ``4f + w`` holds channels ``32w`` to ``32w + 31``, channel ``32w + i`` in byte ``i``.
   * - ``u_enc_v``
     - ``2j``
     - Value channel ``j`` of frames 0 to 31, frame ``f`` in byte ``f``
   * - ``u_enc_v``
     - ``2j + 1``
     - Value channel ``j`` of frames 32 to 63, frame ``f`` in byte ``f - 32``

The values are stored transposed, so a cross AV row (one channel over all frames) is one or two words. For ``F``
frames the encoder writes ``4F`` key words and 128 value words (``F`` up to 32) or 256 value words (``F`` above 32).

Lane cache
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 95
     - Key of token ``t`` at words ``4t`` to ``4t + 3``, in the same byte order as the encoder keys
   * - 96 to 223
     - Value channel ``j`` at word ``96 + j``, token ``t`` in byte ``t``. Bytes 24 to 31 are never used as data,
       because self AV multiplies them by ``p`` = 0.
   * - 224 to 255
     - Scratch for the lane's activations and stored scores. The layout is internal to the lane.

A 25th token would write its key over words 96 to 99, which hold value channels 0 to 3. That is why a step at
``TOKEN_POS`` = 24 is refused.

Scratch holds activations packed as ``floor(32 / M) * M`` bytes a word (30 at ``M`` = 6), so that a chunk of ``M``
bytes never straddles two words. Scores are kept in 4-byte slots for the probability pass. The word addresses are
given in ``ard_pkg``.

The cache copy after the merge moves words 0 to 223. Word ``w`` is written in cycle ``2w + 7`` of the copy. Scratch is
not copied.

Weight buffer
~~~~~~~~~~~~~

Each 256x128 macro is one half of the buffer and holds 256 beats, which is 4 KB or 16 bursts. The weight region of
a step is 72 halves. The master fills one half while the lanes read the other, and a half is released for refill when
the lanes have taken its last beat. ``ard_wbuf`` presents the beats in AXI order through the 128-bit weight broadcast
register, so the lanes see the weight region byte by byte.

AXI memory layout
~~~~~~~~~~~~~~~~~

The block reads two regions. Both bases come from registers and must be 256-byte aligned. The low 8 bits of
``EBASE`` and ``WBASE`` are ignored and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 22 22 26 30

   * - Matrix
     - Offset from ``WBASE``
     - Shape (rows x bytes)
     - Bytes
   * - ``Wq``
     - 0x00000
     - 128 x 128
     - 16,384
   * - ``Wk``
     - 0x04000
     - 128 x 128
     - 16,384
   * - ``Wv``
     - 0x08000
     - 128 x 128
     - 16,384
   * - ``Wso``
     - 0x0C000
     - 128 x 128
     - 16,384
   * - ``Wcq``
     - 0x10000
     - 128 x 128
     - 16,384
   * - ``Wco``
     - 0x14000
     - 128 x 128
     - 16,384
   * - ``W1``
     - 0x18000
     - 256 x 128
     - 32,768
   * - ``W2``
     - 0x20000
     - 128 x 256
     - 32,768
   * - ``Wvoc``
     - 0x28000
     - 1,024 x 128
     - 131,072
   * - End
     - 0x48000
     -
     - 294,912

Every matrix is row-major with signed INT8 elements. Each step reads the whole weight region from ``WBASE`` in
ascending order as 1,152 bursts of 16 beats (``ARLEN`` = 15), 256 bytes apart.

The embedding row of token ``y`` is 128 bytes at ``EBASE + 128y``. Each step first reads four rows as bursts of 8
beats (``ARLEN`` = 7), beam 0 first. Byte ``i`` of a beat is ``rdata[8i+7:8i]``, the byte at address offset ``i``
within the beat. No burst crosses a 4 KB boundary, because every burst is aligned to its own length.

Meetings on one macro
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Encoder write and step read of ``u_enc_k`` or ``u_enc_v``
     - Never meet. A step runs only while an utterance is open, and ``enc_ready`` is low for that whole time.
   * - Lane read of a weight half and AXI write of the same half
     - Never meet. A half is refilled only after the lanes have released it.
   * - Cache copy and lane reads or appends
     - Never meet. The copy runs after the merge and before the step ends, and no lane access overlaps it.
   * - Cache copy between lanes that swap or share a parent
     - Every destination receives its parent's words as they stood before the copy began, whatever the permutation.

Clocks and resets
-----------------

The block has two clocks. ``clk`` (943 ps) runs everything except the APB bridge, which runs on ``apb_pclk`` (5 ns).
The two are asynchronous.

The register file is in the core domain. The APB bridge passes each access across by a four-phase request and
acknowledge, each through a two-flop synchronizer, with address, write data and read data held stable while they
cross. The register file registers the request that it accepts and performs the access on the next edge, so a read,
a register write and a command all act on one edge, against the state from before it. ``apb_irq`` is the core's interrupt level passed through a two-flop synchronizer into ``apb_pclk``. Each domain's
in-reset state is synchronized into the other domain. These are the only signals that cross.

Reset structure
~~~~~~~~~~~~~~~

Each reset pin has its own synchronizer (``ard_reset_sync``) in its own domain. The synchronizer's two flops are
cleared asynchronously when the pin goes low and release the reset after two clock edges. The synchronizer output then
passes two ordinary flops before it drives any synchronous reset or clock-gate enable. Assertion therefore reaches the
logic on a clock edge, so a reset can never cut a register write in half. The logic's reset rises 2 clock edges after
the pin falls and falls 4 edges after the pin rises. A register behind a clock gate resets on the third edge, once the
gate has opened. ``test_mode`` bypasses the two asynchronous stages, so the scan test controls the reset, which still
reaches the logic through the two clocked stages.

ASAP7 scan flops have no asynchronous reset. Every register except the synchronizer flops resets synchronously or not
at all, and datapath registers that need no reset value have none. Every clock gate's enable is its functional enable
ORed with the synchronized reset, and the registers that make gate enables are clocked by the free clock. A reset
therefore reaches every register, even behind a gate that was closed at power-up.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, and until its release has passed the synchronizer and the two flops, the core domain is in
reset. Every register returns to its reset value, any step is abandoned without a drain, ``enc_ready``,
``ctc_score_ready``, ``axi_rready`` and every output valid are low, and ``axi_arvalid`` is low. The SRAM contents are
kept but are no longer meaningful, because ``UTT_OPEN`` and ``ENC_WORDS`` are cleared.

``rst_n`` is also the reset of the AXI link, the CTC scorer and the encoder NPU port (see the integration notes), so no
beat, score or write from before the reset reaches the block after it.

The APB bridge is not reset by ``rst_n``. It sees the core's in-reset state through its synchronizer and ends every
access that it holds or receives with ``apb_pslverr`` = 1 while that state is set. After the core leaves reset, it acts
only on a request that it has seen low since its own reset, so an access that was in flight is never performed late.

APB reset alone
~~~~~~~~~~~~~~~

While ``apb_presetn`` is low, the bridge is in reset, ``apb_pready`` is low and ``apb_irq`` is low. An access in flight
is dropped. If the core had already acted on it, a write has taken effect once, and otherwise it has not taken effect.
The core finishes its half of the handshake without acting twice. The core's registers and any running step are
unaffected.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay low long enough for every clock, pipeline and handshake that it clears. The terms are counted in
cycles of the reset's own domain unless stated.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - Term
     - ``rst_n`` (``clk``)
     - ``apb_presetn`` (``apb_pclk``)
   * - Two ordinary flops after the synchronizer
     - 2
     - 2
   * - One cycle for the first of them to resolve an assertion that arrives just before an edge
     - 1
     - 1
   * - One gate cycle, for the gate enable forced by the reset to open its gated registers
     - 1
     - 1
   * - Deepest reset pipeline
     - at most 28
     - at most 4
   * - Domain total
     - 32
     - 8

The synchronizer's own two stages need no time on assertion, because they clear asynchronously. The last row of the
reset pipeline column is the room left in each total for registers that take their reset value from registers that
were reset a cycle earlier. The RTL's deepest such chain must fit it.

``rst_n`` must also cover the APB side. The bridge must see the core's in-reset state to end the access that it holds,
which takes two synchronizer stages, one cycle to resolve a late sample and one cycle for the bridge to respond. That is
four ``apb_pclk`` cycles. The length is set at eight, the same as the APB reset's own minimum, which leaves four
cycles of margin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 32 ``clk`` cycles and 8 ``apb_pclk`` cycles (40 ns at 200 MHz), whichever is longer
   * - ``apb_presetn``
     - 8 ``apb_pclk`` cycles (40 ns)

8 ``apb_pclk`` cycles are about 42 ``clk`` cycles, so at the nominal clocks the APB term sets the length of ``rst_n``.
The two resets can be asserted and released in any order.

After ``rst_n`` rises, the core leaves reset four or five ``clk`` edges later (two synchronizer stages, one of which
can resolve a cycle late, and the two flops). Every port stays closed until then.

Design for test
---------------

The block is full scan with 16 chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold
the core domain and chain 15 holds the ``apb_pclk`` domain. Scan is inserted after placement and the chains are
stitched in placement order, so ``scan_out`` is tied to 0 in the RTL. No chain ends on the first stage of a
synchronizer.

Every multi-bit register with a load enable sits behind an ``ard_clock_gate``, a wrapper of ``ICGx1_ASAP7_75t_L`` with
its SE pin on ``scan_en``, so every gated register shifts. There is one gating level, with no gate behind another and
no gate at a unit root.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 943 ps, ``apb_pclk`` 5 ns
     - ``scan_en`` = 0 and ``test_mode`` = 0 by case analysis
   * - ``shift``
     - both at 10 ns (100 MHz)
     - ``test_mode`` = 1 by case analysis. ``scan_en`` is left free and timed as an input with the 4.0 ns budget of
       the test pins.

``scan_en`` keeps no single value across the modes, so its fan-out is timed in the shift mode. A scan shift simulation
passes a pattern through every chain, and a four-state simulation in Icarus checks that no control output is unknown
after reset.

Floorplan
---------

Outline
~~~~~~~

The RTL is frozen (see RTL freeze below), and the outline is fixed from the frozen synthesis. The rule: the
standard-cell area of the synthesized netlist plus the eight macros, over 53% utilization, with the longer side at
most 1.3 times the shorter. ``flow/settings.tcl`` holds the two core figures, and ``flow/floorplan.tcl`` prints the
figure that the current synthesis would give beside them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Size
     - Area (um2)
   * - fakeram7_256x256, six
     - 33.25 x 84 um
     - 16,758.0
   * - fakeram_256x128, two
     - 16.72 x 84 um
     - 2,809.0
   * - Standard cells, frozen synthesis (94,361 cells)
     -
     - 12,494.0
   * - Standard cells and macros
     -
     - 32,061.0
   * - Core needed at 53%
     -
     - 60,492.5
   * - Core, 232.416 um wide by 261.360 um high
     - aspect 1.125
     - 60,744.2
   * - Die, with a 2.16 um margin on every side
     - 236.736 x 265.680 um
     - 62,896.0

Derivation: 32,061.0 / 0.53 = 60,492.5 um2. At a height of 1.12 times the width, the width is
sqrt(60,492.5 / 1.12) = 232.40 um, rounded to the 0.054 um placement grid: 232.416 um. The height is 1.12 x 232.416
= 260.31 um, rounded to a multiple of 2.16 um so that rows (0.27 um) and M4 tracks (0.048 um) both land on the macro
pins: 121 x 2.16 = 261.360 um. The aspect ratio is 1.125, inside the 1.0 to 1.3 window. With the 202.4 um2 of tap
cells the utilization is 53.11% (netlist cells, taps and macros over the core), which the project's utilization check
reads from the netlist and the floorplan database. Rows are cut 2 um clear of every macro. Hold buffers beside the
macros come later and are counted in the area of the channels next to the macros, not in the 53%.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``ARD_LANE_MULTS`` = 6 with the synthesis above (94,361 standard cells, 12,494.0 um2). After the
freeze an RTL change needs a reason from a report, a review or a failing test, and is recorded with that reason in
the run table (``runs/README.rst``). The planned size is corrected to the frozen count, 94,361 cells, and the
frozen outline is sized from the real synthesis. The project's cell-count check (``scripts/cell_count.tcl``) holds the
synthesized netlist to that count within 2%: 92,474 to 96,248 cells, inside the sign-off limit of 98,000. The 2% is
the room for a synthesis change after freeze that a report justifies; a larger change moves the outline's 53%
utilization by more than a point and needs the outline derived again. The first estimate was about 49,000 cells.
Every legal ``M`` lies above it (run 01: 98,154 cells at ``M`` = 8, 85,096 at ``M`` = 6, before the pipelining of
runs 03 and 04 added registers); the per-unit counts are in ``runs/01-cell-count.rst``.

Placement
~~~~~~~~~

::

    north: enc_*
    +--------------------------------------------------------------+
    | [L0 cache]|lane0 |[ENC K]|enc regs|[ENC V]| lane1|[L1 cache] |
    |   MY      |      |  MY   |        |  R0   |      |   R0      |
    |           |      +-------+--------+-------+      |           |
    | apb_*   sequencer, regs   softmax, requant, copy   top-k ctc_* |
    | [L2 cache]|lane2 |[WBUF0]|axi regs|[WBUF1]| lane3|[L3 cache] |
    |   MY      |      |  MY   |        |  R0   |      |   R0      |
    +--------------------------------------------------------------+
     clk (SW)             south: axi_*

Every macro's pins are M4 squares on one long edge, at x = 0 in the R0 view. The macros stay unrotated (R0, MY, MX or
R180) so that those pins run vertically.

* The lane caches sit flush at the four corners with their pins facing the vertical centre line. Each lane's datapath
  fills the channel beside its macro.
* The encoder macros face each other at the north centre, with the write, read and broadcast registers between them.
  The weight buffers do the same at the south centre, with the AXI registers between them.
* The shared units fill the middle band. The sequencer sits by the APB pins on the west and the top-k unit by the CTC
  pins on the east.

Four 256x256 macros along the north edge take 133 um of the 232.7 um width, which leaves about 100 um for the two lane
channels and the encoder register channel. The two macro rows take 168 um of the 261.4 um height, which leaves a
middle band of about 93 um.

In the R0 view a 256x256 macro has its 256 read-data pins from y = 0.05 um to 36.8 um (0.144 um pitch), its write
data from 39.7 um to 76.5 um, and address and control above 79 um. Read data thus spans about 136 rows of 0.27 um, two
bits a row. The 256x128 macro spreads its 128 read-data pins over the same 36.6 um at 0.288 um pitch, about one bit a
row.

Scripted register placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A placement script places, by query and before global placement, each lane's read capture, operand, operand staging,
product, accumulator and write packer registers, the encoder write, capture and broadcast registers, the weight buffer's
capture and broadcast registers, the embedding data register and the AXI output registers. These 6,396 registers go in
bit-ordered slices at the rows of the macro data pins that they serve. Each slot is 1.404 um wide, the width of the scan
flop, so scan replacement keeps every register on its site. The remaining logic is placed around them. After routing, a
report gives each scripted register's offset from its scripted site. No offset may exceed 0.27 um, which is one row
height.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 15

   * - Edge
     - Ports
     - Pins
   * - North
     - ``enc_*``
     - 267
   * - East
     - ``ctc_*``
     - 64
   * - South
     - ``axi_*``, and ``clk`` at the southwest corner
     - 176
   * - West
     - ``apb_*``, then south of them ``rst_n``, ``scan_*`` and ``test_mode``
     - 119

The busiest edge, the north, needs 267 pins in the 162 um between the corner caches, about 0.6 um each, far above the
M4 to M7 track pitches.

Clock tree
----------

The clock enters at the southwest corner, where the SoC clock spine ends. The specification limits the insertion
delay from the pin to any register to 350 ps and the skew between registers to 80 ps, at SS, TT and FF. The farthest
register sits about 494 um (Manhattan, 232.7 + 261.4 um) from the pin.

Tree
~~~~

``flow/cts.tcl`` builds the tree of ``clk`` by script, to the budget below; the tree builder builds only the APB
clock's small tree. Every clock cell is SLVT and every object is found by query from the placed database. The script
first takes off the buffers that placement repair left on clock nets, moves the clock gates to SLVT and disconnects
the macros' clock pins.

* Trunk. A BUFx16f at the pin and one repeater carry the clock in two 104 um stages to the core centre.
* Taps. At the centre four BUFx16f side by side drive one wire each to the quadrant taps. Each quadrant is cut into
  four regions at its quarter lines, and at each quadrant tap one BUFx16f drives each branch, a branch serving the
  group buffers of one region. The trunk and tap nets carry the non-default rule ``clock_trunk``, double spacing on
  M6 and M7 (the kit has no double width there).
* Groups. Each region's leaf drivers form groups of at most 8 within 60 um, each driven by a BUFx12f at its centre.
* Leaves. A leaf holds at most 32 registers within 40 um of half perimeter; a set of fewer than 16 may span up to
  80 um and is cut beyond that. Every clock gate is a leaf driver: a gate whose registers form several leaves gets
  a copy for each, sharing its enable, test enable and clock, so there is one gating level, no cell between a gate
  and its registers, no gated subtree to balance and no delay buffer. Leaf cells are sized by register count
  (BUFx3 to BUFx6f, ICGx2 to ICGx5).
* Balance. In up to four rounds each leaf moves one size up within its family (BUFx2 to BUFx12f, ICGx1 to
  ICGx8DC) if its latest register comes more than 12 ps after the mean of all registers at SS, and one size down if
  its earliest comes more than 24 ps before it; each round is legalized and timed again.
* Early gate copies. A gate copy still at ICGx1 with at most four registers that comes more than 24 ps early takes
  its clock from the nearest leaf buffer of ungated registers within 40 um, one copy to a buffer. These are the
  lanes' copies of one register under one gate, which lie a lane apart.
* Slew. A leaf whose worst clock pin reads over 48 ps at SS on the placement estimate moves one size up its slew
  family, in at most three rounds; the slew family is the balance family without ICGx4DC, which is faster than ICGx5
  but drives a slower edge, so that an ICGx5 or ICGx4DC goes to ICGx6p67DC. The specification's limit is 60 ps at
  TT. Routing lays the leaf nets mostly on M2 and M3, and the estimate reads the dense ones low: run 19's ICGx5
  copies read at TT routed what they read at SS here, and once upsized to ICGx6p67DC or ICGx8DC 1.16 to 1.30 times
  it (run 20's routed trial of a 54 ps rule: 57.9 ps at worst). With the 48 ps rule's sizes put in place on that
  routing, the worst clock pin read 55.6 ps at TT (``runs/20-leaf-slew.rst``). Run 21, the first build routed with
  them, read 65.4 ps at TT on one gate copy of 25 registers whose estimate was 48 ps at SS, so the ratio does not
  hold for every leaf (``runs/21-clean-run.rst``).
  A leaf at the largest size that is still over the limit is listed and left (one in run 20's trials: 8 lane
  copies over 80 um, whose wire the router lays partly on M6, 47.2 ps at TT routed); any other leaf over it stops
  the stage.
* Macros. Each macro's clock comes from the quadrant taps through two buffers of its own (Macro clock pins, below).
* Held in place. The clock cells are then legalized and set FIRM, so the repair after the tree, the repair after
  global routing and every later legalization move only other cells. The script fails if the repair changed the
  cell or place of a clock cell.
* Leaf split (routing stage). The placement estimate joins a leaf's registers by short branches and reads almost
  no slew from the wire, but the router can join them in a chain: run 21's gate copy of 25 registers in a box of
  13 um by 13 um read 44.0 ps at SS on the estimate and 65.4 ps at TT routed, with 1.9 kOhm of wire between the gate
  and its farthest register. The global route sees such chains: on it that leaf read 66.2 ps at SS, and the 15
  slowest routed leaves read at most 0.99 times their figure there at TT. After the first global route, each leaf
  over 56 ps at SS on its parasitics is split in two across the longer side of its registers' box, the far half
  going to a copy of the driver at its centre on the same input, enable and test enable, in up to three rounds of
  incremental global routing (``flow/route.tcl``; ``runs/22-leaf-split.rst``). The copies are set FIRM with the other
  clock cells. Splitting at the tree stage on a global route of its own did not hold: each split moved the next
  global route, and other leaves came over the limit.

The project's clock report (``scripts/clock_report.tcl``) gives insertion and skew over every register of ``clk``
at SS, TT and FF after the tree (``make check-clock-tree``) and after routing (``make check-clock-route``). The
figures of each run are in ``runs/``; run 18 is the first flow run with this tree, run 19 its first build in one
command from an empty folder. The tree builder's tree of runs 07 to 16 (403.4 ps and 110.5 ps at SS after routing in
run 15) and the trace of its latest path are in ``runs/17-designed-tree.rst``.

Budget
~~~~~~

``scripts/clock_stage_delays.tcl`` (``make clock-stages``) writes a small netlist of stage chains with their wires
as SPEF and times it with OpenSTA at SS, TT and FF on the flow's Liberty files. The wires use the fitted RC of
``flow/settings.tcl`` (kohm and fF per um: M5 0.0190 and 0.190, M6 0.0119 and 0.184, M7 0.0125 and 0.208, and the
fitted clock average 0.0521 and 0.175 inside a leaf). The kit allows no double width on M6 and M7, so the
non-default rule is double spacing (M6 0.175 and M7 0.185 fF per um from the kit's extraction rules). BUFx16f is the
best repeater in every case measured, about 0.35 ps/um at 150 um spacing on M6.


The farthest register is 494 um from the pin. A chain of BUFx16f repeaters on M6 covers that distance in 172.9 ps
with three repeaters 165 um apart, and in 175.3 ps with four 124 um apart. Fewer repeaters let the slew grow past
125 ps, and more add cell delay. With the port (6.8 ps) and a leaf driver (33.4 ps), a register alone in the far
corner could be clocked at about 213 ps. A tree must reach every register through the same stages, and each
branching level costs 20 to 45 ps, mostly cell delay. This is where the rest of the budget goes.

The tree that the budget assumes runs as follows. The pin buffer sits at the pin and drives the trunk north on M7,
a repeater turns it east on M6 to the centre tap, and two H-tree levels (four buffer levels) carry the clock to
the centres of 16 regions of 58 x 65 um. In each region a fan drives eight sub-region buffers, each sub-region
buffer drives up to twelve leaf drivers, and each leaf driver clocks up to 16 registers. A clock gate is a leaf
driver: each gate gets an ICGx4 copy for every cluster of up to 16 of its registers, with the registers straight on
its output. The gate copies and the BUFx8 leaf buffers of the ungated registers hang on the same sub-region fans.
This gives 24,576 register places for run 15's 17,272 registers (15,033 behind a gate and 2,239 ungated), so
the regions beside the macros can run below their capacity.

.. list-table:: Insertion budget (lengths between the measured ones interpolated linearly, which errs slow)
   :header-rows: 1
   :widths: 22 12 36 8 8 8 10

   * - Stage (count)
     - Cell
     - Drives
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Arrival, SS (ps)
   * - Port to pin buffer
     - clk port
     - about 7 um (run 15, tree stage)
     - 6.8
     - 5.0
     - 3.9
     - 6.8
   * - Pin buffer
     - BUFx16f
     - 124 um of M7 north
     - 47.6
     - 40.5
     - 36.6
     - 54.4
   * - Trunk repeater
     - BUFx16f
     - 123 um of M6 east to the centre tap
     - 43.7
     - 36.8
     - 33.1
     - 98.1
   * - Centre tap (1)
     - BUFx16f
     - 2 arms of 58 um, M6
     - 31.6
     - 24.6
     - 20.9
     - 129.7
   * - First H-tree arm (2)
     - BUFx16f
     - 2 arms of 65 um, M7, to the quadrant centres
     - 35.7
     - 28.0
     - 23.9
     - 165.4
   * - Quadrant tap (4)
     - BUFx16f
     - 2 arms of 29 um, M6
     - 23.7
     - 18.3
     - 15.5
     - 189.1
   * - Second H-tree arm (8)
     - BUFx16f
     - 2 arms of 33 um, M7, to the region centres
     - 25.8
     - 19.9
     - 16.8
     - 214.9
   * - Region fan (16)
     - BUFx16f
     - fishbone on M4 and M5 over 58 x 65 um, 8 sub-region buffers
     - 42.2
     - 33.5
     - 28.7
     - 257.1
   * - Sub-region fan (128)
     - BUFx16f
     - fishbone over 29 x 16 um, up to 12 leaf drivers
     - 35.5
     - 27.7
     - 23.4
     - 292.6
   * - Leaf driver (at least 1,080)
     - ICGx4 or BUFx8
     - up to 16 registers
     - 33.4
     - 25.0
     - 20.2
     - 326.0
   * - Insertion, latest register
     -
     -
     - 326.0
     - 259.2
     - 223.0
     -

The latest register arrives at 326.0 ps at SS, 24.0 ps under the specification's limit. Double spacing on the trunk
takes another 3.8 ps off at SS (3.3 ps at TT, 3.1 ps at FF). Every register passes through the same ten stages, so the
earliest one differs from the latest only by the terms below. They add up to 34.8 ps at SS, which leaves 45.2 ps of
the 80 ps limit and puts the earliest register at about 291 ps, inside the window of 270 to 350 ps.

.. list-table:: Skew terms (ps)
   :header-rows: 1
   :widths: 58 14 14 14

   * - Term
     - SS
     - TT
     - FF
   * - Sub-region fan driving only gates against only buffers (12 loads)
     - 5.3
     - 4.2
     - 3.7
   * - ICGx4 against BUFx8 as the leaf driver (16 registers)
     - 0.6
     - 0.3
     - 0.7
   * - Leaf with 12 registers against 16
     - 3.8
     - 2.7
     - 2.1
   * - Sub-region fan with 8 leaf drivers against 12
     - 4.4
     - 3.3
     - 2.8
   * - Nearest against farthest load in the region fan, sub-region fan and leaf
     - 5.3
     - 5.4
     - 5.4
   * - H-tree taps moved up to 10 um off the macros on two levels (0.27 ps/um at SS)
     - 5.4
     - 4.3
     - 3.7
   * - Routing against the estimate (run 15 gained 5.5 ps of skew after routing)
     - 10.0
     - 10.0
     - 10.0
   * - Total
     - 34.8
     - 30.2
     - 28.4

The budget holds only with these conditions:

* No cell between a clock gate and its registers, and one gating level, as the design review asked (B1). A tree
  that keeps run 15's subtrees below the gates (73.3 ps on the latest path) would come to about 400 ps.
* No delay buffers. A branch that comes early is fixed by its fan or leaf loading.
* No repair buffer on the trunk and no level net beyond its measured wire. Run 15's 261 um net with nine loads and
  the leaf buffer behind it take about 50 ps more than a budgeted branch and leaf, twice the margin.
* At least 940 gate copies. Each gate's enable drives all its copies and must be buffered. A copy's clock arrives
  one leaf stage (about 33 ps) before its registers' clock, which the enable paths lose.

The budget rests on the fitted RC and on the stage chains above.

Macro clock pins
~~~~~~~~~~~~~~~~

The macros' clock pins hang on the register tree and never on a tree of their own. Each macro, or centre pair
(encoder, weight buffer), gets a BUFx12f at its clock pins. Its partner leaf is the leaf that clocks most of its
driving registers, or without one the group buffer nearest its pins. The macro buffer is fed by a BUFx4f of its own
placed beside the branch buffers of the partner's quadrant tap, on that tap's net, so the macro clock skips the
branch and group levels. The eight macros need 50 ps of hold at the fast corner on 1,872 inputs (266 on each 256x256
macro, 138 on each 256x128 macro), which an early macro clock eases; the hold repair provides the rest. Fed from the
branch net of the partner's group instead, the repair after the tree took 7,199 hold buffers; with a BUFx12f as the
feed 6,628, but its input loaded the taps and the tree came 5 ps later; fed from the tap's net directly, the macros'
wires loaded the taps and the tree came 25 ps later (run 18's trials). With the BUFx4f the macros are clocked between
1.2 ps after and 55.3 ps before the register mean at SS after the tree (run 18).

AXI output budget
~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, which is the sign-off timing method. The clock
insertion therefore does not consume the 470 ps budget of the AXI outputs, and an output register has
943 - 28 - 470 = 445 ps after the setup uncertainty for clock to output and the wire to its pin. Sign-off holds every
port register within 5% of the period (47.15 ps) of the mean arrival at every corner, so no port register is clocked
from an early tap.

The AXI outputs (``axi_arvalid``, ``axi_araddr``, ``axi_arlen`` and ``axi_rready``) come straight from registers
placed under their pins on the south edge, with no logic after them, and clocked like every other register. Only bit
3 of the length has a register (the other bits are constant), and synthesis removes the constant address bits, which
leaves 28 registers. The run records give their slack.

Placed timing
~~~~~~~~~~~~~

The run records in ``runs/`` give the placed timing at the SS corner in the functional and shift modes. Cells are
low-Vt except those that the repair and swap stages move to super-low-Vt, which the project's share check counts
against the specification's 32%.

Timing at global route
~~~~~~~~~~~~~~~~~~~~~~

The routing stage repairs slew, capacitance, setup at SS and hold at FF on the global route's parasitics, before
the detailed route (``flow/route.tcl``). Setup is repaired to a margin of 30 ps. For that repair the late delay of
each signal net with five loads or more is derated by what routing added to such nets in run 19: the Elmore delay
from the driver to the farthest load, extraction over global-route estimate, had a mean of 1.20 for 5 to 16 loads,
1.39 for 17 to 32 and 1.45 for 33 and more, and under 1 for fewer loads (``runs/20-leaf-slew.rst``). The factors are
those times the constraints' late net derate of 1.05, which a net's own derate replaces. Clock nets and early
delays keep theirs. In run 21 the repair ended at +25.9 ps on the derated parasitics, and the routed extraction read
+21.1 ps at SS before any later stage (``runs/21-clean-run.rst``).

Power plan
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5
     - Straps over and between the macros, 0.12 um on a 5.4 um pitch, joining the macros' M4 rails
   * - M6
     - Straps of 0.288 um on a 10.8 um pitch
   * - M7
     - Straps of 0.544 um on a 21.6 um pitch
   * - M8, M9
     - Mesh of 1.6 um straps on a 21.6 um pitch. The M9 straps are the block's ``VDD`` and ``VSS`` pins.
   * - M1 to M7
     - Signals only up to M7

The static drop must stay within 3% per rail, which is 21 mV at 0.7 V. This is the block's own share, counted from
its M9 pins.

Each layer of the grid joins only the next one up. A via stack from the M5 straps to the M8 mesh would take the 1.6
um width of the M8 strap on its M6 and M7 pads, over the kit's 640 nm maximum M6 width. The M6 to M7 vias are spaced to 0.34 um by 0.08 um and the M8 to M9 vias to 0.114 um, since the default
arrays break the via spacing rules.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Specification's power
     - Count
     - Total
   * - fakeram7_256x256
     - 6 mW
     - 6
     - 36 mW
   * - fakeram_256x128
     - 3 mW
     - 2
     - 6 mW
   * - All macros
     -
     -
     - 42 mW

The signoff command adds these figures to the macros' own Liberty power, about 3 mW each when clocked every cycle. The
drop check therefore runs on up to 9 and 6 mW a macro, about 66 mW in all, and its drop figure is pessimistic. Smaller
settings would be too kind whenever a macro's clock is gated, so the specification's figures stay. The macro power is
an estimate, because it rests on the typical-only SRAM view. The run record of the drop check quotes each macro's power.
