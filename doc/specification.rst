FEC decoder specification
=========================

The ``fec_decoder`` block decodes the forward error correction of the
802.11 receive path in a Wi-Fi 7 access point. It takes LDPC codewords of
n = 648, 1296 and 1944 bits (lifting size z = 27, 54 and 81) at rates 1/2,
2/3, 3/4 and 5/6, and decodes them by layered offset min-sum with eight
fixed iterations. It also takes BCC blocks of the K = 7 code with
generators 133 and 171 (octal), punctured to rates 2/3, 3/4 and 5/6 and
closed by a zero tail, and decodes them with a radix-4 Viterbi decoder.
One pool of 81 processing lanes serves both codes. The block is one flat
level in ASAP7 with 23 SRAM macros and runs at 1.0 GHz.

Sixteen decoders sit in the SoC, eight per radio, and each one takes whole
codewords from up to four spatial streams. The MIMO demapper abuts the west
edge and feeds the LLR port. Decoded bits leave on the east edge towards the
MAC descrambler.

What is seen at the ports and registers, including the framing rules and
the outcome of colliding requests, is specified in the FEC decoder
interface. This document gives the design behind the ports.

Normal operation
----------------

A codeword arrives on the LLR port as 64-bit beats of eight LLRs, with its
stream ID and descriptor on the first beat. The ingress checks the
descriptor, counts beats, scales each LLR by the configured shift,
saturates it and writes the beats into the staging memory. A header for
each codeword enters a queue of four entries, and the engine of the
codeword's mode takes it from there.

The LDPC engine copies the staged codeword into the free slot of the
posterior memory while the previous codeword decodes in the other slot. It
then runs eight iterations over the layers of the 802.11 base matrix, one
edge a cycle, and finally reads the information columns back in natural
order for the output packer.

The BCC engine depunctures the staged LLRs, forms sixteen branch metrics a
cycle and runs one radix-4 step a cycle on 64 add-compare-select (ACS)
states held in lanes 0 to 63. Decisions go to the survivor memory in
windows of 64 steps, and each window is traced back from a state found by
trace-forward tags.

Both engines hand their bits to one output packer, which fills 64-bit beats
behind a two-entry skid buffer. Results leave in the order in which the
codewords arrived. The latency of an LDPC codeword depends only on its z and
rate while ``out_ready`` stays high, and the BCC engine sustains two decoded
bits a cycle.

Units and data flow
-------------------

Every module is Verilog-2005, one module a file. Each SRAM, clock gate and
synchronizer is used through a wrapper (``ram_1r1w_128x64``,
``ram_1r1w_64x64``, ``clock_gate``, ``sync_cell``, ``reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - unit
     - macros
     - function
   * - ``reset_sync`` (two)
     -
     - synchronizes ``rst_n`` and ``cfg_rst_n``, with a port reset one clock
       ahead of the logic reset
   * - ``register_block``
     -
     - ``cfg_clk`` registers, the register handshake, and the configuration
       and status crossings
   * - ``llr_ingress``
     -
     - LLR handshake, descriptor check, beat counting, scaling and
       saturation, drops, the LDPC last-beat hold, header queue
   * - ``llr_staging``
     - 2 x 128x64
     - staged beats of all streams, even beats in one macro and odd beats
       in the other
   * - ``ldpc_engine``
     -
     - contains the LDPC units below and passes the ACS ports through
   * - ``layer_scheduler``
     -
     - base-matrix tables in the chosen column order, column offsets,
       pending-write scoreboard, iterations, output pass
   * - ``posterior_loader``
     -
     - staged LLRs into the free posterior slot, two beats a cycle, in
       cycles without a decoder write
   * - ``posterior_memory``
     - 11 x 64x64
     - posteriors of the codeword in decode and of the next one
   * - ``shift_network``
     -
     - rotates the 648-bit lane bus within z, registered, one cycle
   * - ``lane_pool``, ``processing_lane`` (81)
     -
     - check-node update and Q FIFO per lane, one ``acs_node`` in each of
       lanes 0 to 63, and the registers of the branch metrics beside
       them
   * - ``check_memory``
     - 8 x 128x64
     - minima, index and signs of each layer and lane
   * - ``bcc_engine``
     -
     - contains the BCC units below
   * - ``branch_metric_unit``
     -
     - depuncturing and the sixteen radix-4 branch metrics, broadcast to
       the ACS lanes
   * - ``survivor_memory``
     - 2 x 128x64
     - radix-4 decisions of two windows
   * - ``traceback_unit``
     -
     - traceback from the tag of state 0, one read a cycle, bit-order
       reversal
   * - ``output_packer``
     -
     - chunks of both engines into 64-bit beats, error beats, skid buffer

The data flow runs west to east. The ingress and staging sit at the LLR
pins. The loader feeds the posterior macros, whose read data passes the
shift network on its way into the lanes. The lanes exchange messages with
the check macros below them, and write posteriors back to the posterior
macros above them. In BCC mode the branch metrics are broadcast into lanes
0 to 63, and the decisions go east to the survivor macros and the traceback
unit. The output packer sits at the east pins.

The two engines share the staging memory, the lanes and the packer, and
never run at once. An engine starts the codeword at the head of the header
queue only when the codeword is of its mode and the other engine is idle
(nothing of a codeword left in it, output chunks included). The LDPC engine
can start codeword N+1 while its codeword N still decodes.

Fixed-point formats
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - quantity
     - format
     - range and rule
   * - port LLR x
     - 8-bit two's complement
     - -128 to +127
   * - staged LLR y
     - 8-bit two's complement
     - y = x >>> llr_shift, then saturated to -31 .. +31
   * - LDPC channel value c
     - 8-bit two's complement
     - c = y saturated to -15 .. +15
   * - posterior P
     - 8-bit two's complement
     - at most 123 in magnitude, no saturation needed
   * - Q = P - R_old
     - 8-bit two's complement
     - exact, at most 114 in magnitude
   * - check magnitude
     - 5 bits
     - min(\|Q\|, 31), kept as min1 and min2, which the check memory
       holds after the offset (0 to 9)
   * - minimum index
     - 5 bits
     - edge number within the layer
   * - check message R
     - sign and magnitude
     - magnitude 0 to 9
   * - BCC LLR
     - 8-bit two's complement
     - y, -31 .. +31, 0 for a punctured bit
   * - branch metric BM
     - 8-bit two's complement
     - -124 .. +124
   * - path metric
     - 12 bits, modulo 2^12
     - larger is better, compared by the sign of the difference
   * - trace-forward tag
     - 6 bits
     - a state number
   * - decision
     - 2 bits
     - winning predecessor of a radix-4 step

All saturations are symmetric, and -128 cannot reach a magnitude. The
posterior bound follows from the channel and message limits. A bit column
has at most one edge in each layer, and a code has at most 12 layers
(rate 1/2), so a posterior is at most 15 + 12 x 9 = 123, which the
eight-bit format holds. Q leaves out one message, so it stays within
15 + 11 x 9 = 114. Wider channel values or messages would overflow the
posterior, and a saturated posterior can reverse a correct bit (the FEC
decoder design review, row S2).

These limits cost decoding performance. The model was run at z = 81 over
an AWGN channel against the limits of the first plan (channel values
+-31, message magnitudes up to 31 and a posterior that saturates at
+-127), which measured no loss against floating-point min-sum. At rate 1/2
the limits above need 2.23 dB for a frame error rate of 1e-2, against
2.01 dB for the first plan, so they lose about 0.2 dB. They also leave an
error floor at rate 1/2 that rises with the LLR scale, from a frame error
rate of 2e-3 at 3.0 dB with a scale of 1.5 to 1.2e-1 with a scale of 3.0.
The message limit of 9 causes both, because a decoder with the same
channel limit and messages up to 31 shows neither. At rate 5/6 no loss was
measured. At rate 1/2 software should therefore set ``llr_shift`` so
that the staged LLRs are about 1.5 times the natural LLR. The run record
Model quantization study gives the figures.

LDPC decoding
-------------

Code and indexing
~~~~~~~~~~~~~~~~~

The base matrices are those of IEEE 802.11 for n = 648, 1296 and 1944 at
the four rates. Each has 24 block columns and L block rows (layers), with
L = 12, 8, 6 and 4 for rates 1/2, 2/3, 3/4 and 5/6. An entry of -1 is a zero
block. An entry s is the identity shifted so that check row i of the block
connects to bit column (i + s) mod z. LLR n of a codeword belongs to block
column j = n / z and lane i = n mod z.

Algorithm
~~~~~~~~~

The model and the RTL agree bit for bit on the following.

1. Each channel value is c[n] = y[n] saturated to -15 .. +15, and the
   posterior starts as P[n] = c[n]. The column offsets off[j] are 0 at the
   start of the codeword, and R_old is 0 throughout iteration 0.
2. Eight iterations run. Each iteration processes layers 0 to L-1 in order,
   and each layer processes its edges in the chosen column order.
3. For edge k of layer l (column j, shift s) and lane i < z, the lane reads
   p = P[j z + (i + s) mod z] and forms Q_k = p - R_old_k. It takes
   mag_k = min(\|Q_k\|, 31) and neg_k = (Q_k < 0).
4. Over the edges in processing order, the lane keeps min1 (the smallest
   mag), idx (the first edge that reaches min1, so a later equal value does
   not replace it), min2 (the smallest mag over the edges other than idx)
   and the parity (XOR of all neg_k).
5. After the last edge of the layer, each edge k gets m = min2 if k = idx,
   else min1. Its magnitude is rmag_k = min(max(m - 1, 0), 9), its sign is
   rneg_k = parity XOR neg_k, and R_new_k is rmag_k with that sign. The new
   posterior P = Q_k + R_new_k is written back.
6. The lane stores min1, min2 and idx, and rneg_k for each edge. In the
   next iteration R_old_k is rebuilt from them by step 5, with the stored
   sign.
7. After iteration 8 the hard decision is bit n = 1 if P[n] < 0, else 0.
   The information bits n = 0 to K-1 are sent, with K = (24 - L) z.

The column order changes the result only through the tie rule of idx.

Posterior memory and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Posteriors stay rotated in memory, so no inverse rotation exists. Stored
position i of column j holds natural element (i + off[j]) mod z. A read for
an edge with shift s rotates by r = (s - off[j]) mod z and then sets
off[j] = s, so lane i receives stored position (i + r) mod z for i < z. The
output pass reads each information column with r = (0 - off[j]) mod z. The
offsets start at zero for each codeword, so one offset register per column
serves the first iteration and the later ones alike.

Pipeline of one edge
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - step
   * - 0
     - read address sent to the posterior macros
   * - 1
     - macro read data registered
   * - 2
     - shift network output registered at the lanes, R_old registered in
       the lane
   * - 3
     - Q formed and pushed into the lane's Q FIFO, its magnitude registered
   * - 4
     - min1, min2, idx and parity updated

The layer's state words (min1, min2, idx) for R_old are read one layer
ahead into a second register set in each lane, and the sign words are read
as the edges arrive.

Layer turnaround
~~~~~~~~~~~~~~~~

Let t be the cycle in which the last edge of a layer is read. The offset of
the min-sum update (m - 1, limited to 9) is applied at t+4, in the same
cycle as the last minimum update, to the two minima that it selects. For
edge k of the layer, R_new and P_new are registered at t+5+k and written
to the posterior memory at t+6+k. The first write-back therefore comes 6
cycles after the last read, against the 7 allowed. The next layer reads
its edges from t+1 on, each one as soon as its column has no write
pending.

Schedule rules
~~~~~~~~~~~~~~

The layer scheduler starts edges by these rules, and the model's latency
computation uses the same rules.

1. At most one edge is read a cycle, with layers and edges in order.
2. An edge of column j can be read in cycle c only if every earlier write
   of column j was made in a cycle before c. A read and a write of one
   address do not meet in a cycle.
3. Edge k of layer l is written in cycle t_l + 6 + k, where t_l is the
   read cycle of the last edge of layer l.
4. There are no other gaps, neither between layers nor between iterations.
   Two layers never write in the same cycle. The scheduler would hold a
   layer's last edge until the previous layer's write-back has passed, but
   the committed column orders never need that hold, and
   ``model/latency.py`` fails on any write collision.
5. The output pass reads information columns 0 to K/z - 1 in order, one a
   cycle when the packer can take it, each after the last write of its
   column (rule 2).

A stall comes from rule 2 only, when a layer's early edges need columns
that the previous layer writes late. The column order of each layer is
chosen offline per z and rate to avoid these stalls, and all z = 81
latencies stay under 1,400 cycles. ``model/column_order.py`` writes the
order to ``model/ldpc_schedule.json``. The model reads that file, and
``model/gen_layer_tables.py`` makes the RTL tables (``rtl/layer_tables.v``)
from it.

Two slots and fixed latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Codeword N+1 loads into the free slot while codeword N decodes. The loader
writes only in cycles without a decoder write, and the decode of N+1 starts
only after the output-pass reads of N.

The ingress holds the counted last beat of an LDPC codeword (``llr_ready``
low) until the engine raises ``ldpc_admit_last``. The engine raises it only
when the decode of this codeword can start a fixed number of cycles after
the last beat is accepted. Because ``llr_ready`` is registered, the ingress
decides one beat early. From there on the schedule depends only on z and
rate, and all codewords of one z and rate have the same latency while
``out_ready`` stays high, whatever came before it.

Latency and interval
~~~~~~~~~~~~~~~~~~~~

Latency runs from the cycle in which the last LLR beat is accepted to the
cycle in which the last output beat moves, with ``out_ready`` high. It is
made of a fixed start delay, the eight iterations under the schedule
rules, the output pass and the packer. The decode starts 6 cycles after the
last beat is accepted, and a beat reaches the port 2 cycles after the
packer completes it. An output-pass read reaches the packer 4 cycles after
it is issued, because its hard decisions pass a chunk queue after the shift
network. The packer holds up to 226 bits and sends one beat a cycle.
The interval is the spacing of consecutive decodes of one z and rate sent
back to back, from the first read of one decode to the first read of the
next, which is also the spacing of their last output beats.

The figures below are printed by ``model/latency.py`` from these rules and
the committed column order. The model takes 3 cycles from an output-pass
read to the packer. Stalls are the cycles lost to rule 2, decode
runs from the first read to the last write, and output reads is the length
of the output pass in cycles. The last column gives the latency that the
natural column order would have.

.. list-table::
   :header-rows: 1
   :widths: 6 7 8 7 8 9 9 10 10 12

   * - z
     - rate
     - layers
     - edges
     - stalls
     - decode
     - output reads
     - latency
     - interval
     - latency, natural order
   * - 27
     - 1/2
     - 12
     - 88
     - 567
     - 1,283
     - 12
     - 1,303
     - 1,292
     - 1,407
   * - 27
     - 2/3
     - 8
     - 88
     - 372
     - 1,092
     - 18
     - 1,116
     - 1,106
     - 1,162
   * - 27
     - 3/4
     - 6
     - 88
     - 279
     - 1,003
     - 21
     - 1,028
     - 1,018
     - 1,060
   * - 27
     - 5/6
     - 4
     - 88
     - 202
     - 933
     - 20
     - 942
     - 932
     - 942
   * - 54
     - 1/2
     - 12
     - 86
     - 504
     - 1,204
     - 12
     - 1,221
     - 1,210
     - 1,374
   * - 54
     - 2/3
     - 8
     - 88
     - 374
     - 1,094
     - 20
     - 1,119
     - 1,108
     - 1,163
   * - 54
     - 3/4
     - 6
     - 88
     - 277
     - 1,000
     - 21
     - 1,026
     - 1,015
     - 1,061
   * - 54
     - 5/6
     - 4
     - 85
     - 198
     - 904
     - 24
     - 922
     - 912
     - 926
   * - 81
     - 1/2
     - 12
     - 86
     - 488
     - 1,189
     - 19
     - 1,216
     - 1,204
     - 1,390
   * - 81
     - 2/3
     - 8
     - 88
     - 372
     - 1,092
     - 26
     - 1,127
     - 1,115
     - 1,182
   * - 81
     - 3/4
     - 6
     - 85
     - 277
     - 976
     - 30
     - 1,010
     - 999
     - 1,055
   * - 81
     - 5/6
     - 4
     - 79
     - 179
     - 835
     - 38
     - 874
     - 863
     - 892

The testbench measures the latency of every LDPC codeword and the
1944-bit rate-5/6 interval on the RTL, and holds the z = 81 latencies to
1,500 cycles and the interval to 1,300. The bench runs test=latency,
test=ldpc_rates and test=workload gave the figures below on the RTL of
commit 2f51bef.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure at z = 81
     - rate 1/2
     - rate 2/3
     - rate 3/4
     - rate 5/6
     - limit
   * - latency, model
     - 1,216
     - 1,127
     - 1,010
     - 874
     - 1,500
   * - latency, RTL
     - 1,212
     - 1,121
     - 1,005
     - 868
     - 1,500
   * - interval, model
     -
     -
     -
     - 863
     - 1,300
   * - interval, RTL
     -
     -
     -
     - 866
     - 1,300

At z = 27 and 54 every latency of the RTL is the model's plus one, because
the model takes one cycle less from an output-pass read to the packer. At
z = 81 the RTL is 4 to 6 cycles faster, because the packer turns 81-bit
chunks into beats on other cycles than the model assumes. The model's
figures are used for planning, and the testbench's are the ones held to the
limits.

BCC decoding
------------

Code and puncturing
~~~~~~~~~~~~~~~~~~~

The encoder takes input u(t), starts in state 0 and ends with six zero
inputs (the tail). Its outputs are
a(t) = u(t) ^ u(t-2) ^ u(t-3) ^ u(t-5) ^ u(t-6) (133) and
b(t) = u(t) ^ u(t-1) ^ u(t-2) ^ u(t-3) ^ u(t-6) (171), sent in the order
a(0) b(0) a(1) b(1) and so on. The punctured rates remove coded bits in each
period of p input bits as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - rate
     - p
     - sent
     - removed
   * - 1/2
     - 1
     - a0 b0
     - none
   * - 2/3
     - 2
     - a0 b0 a1
     - b1
   * - 3/4
     - 3
     - a0 b0 a1 b2
     - b1, a2
   * - 5/6
     - 5
     - a0 b0 a1 b2 a3 b4
     - b1, a2, b3, a4

Depuncturing inserts an LLR of 0 for each removed bit. BCC uses the staged
LLR y (up to 31 in magnitude), not the 15 of LDPC. A block of B payload
bits has S = B + 6 trellis stages, and S must be a multiple of 2, 2, 6 and
10 for rates 1/2, 2/3, 3/4 and 5/6, so a block holds whole radix-4 steps
and whole puncturing periods.

Trellis and branch metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~

State s has six bits, s[5] = u(t-1) (newest) to s[0] = u(t-6) (oldest). One
radix-4 step covers stages t and t+1 and goes from predecessor s to
s'' = {u(t+1), u(t), s[5:2]}. The predecessors of s'' are
p_d = {s''[3:0], d[1:0]} for d = 0 to 3.

The coded bits of a step are a(t) = u(t) ^ s[4] ^ s[3] ^ s[1] ^ s[0] and
b(t) = u(t) ^ s[5] ^ s[4] ^ s[3] ^ s[0]. With s' = {u(t), s[5:1]} the
same equations on s' and u(t+1) give a(t+1) and b(t+1). The branch metric
index is c = {a(t), b(t), a(t+1), b(t+1)}, with a(t) in bit 3. With the LLRs A0,
B0, A1 and B1 of those four coded bits, BM[c] is the sum of the four LLRs,
each negated where its bit of c is 1. The branch metric unit forms all
sixteen values (-124 .. +124) for each step and sends them to the lane
pool.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 12 bits wide, kept modulo 2^12, and larger is better. At
block start state 0 has metric 0 and all other states -1024 (12'hC00).
The candidate through predecessor d is cand_d = metric(p_d) + BM[c_d]
modulo 2^12. Candidate X beats candidate Y when bit 11 of
(cand_Y - cand_X) mod 2^12 is set, which means X is strictly greater. The
tournament is fixed:

1. A = 1 if cand_1 beats cand_0, else 0.
2. B = 3 if cand_3 beats cand_2, else 2.
3. The winner is B if cand_B beats cand_A, else A.

The new metric is cand_winner and the decision is the winner (2 bits).

The comparison is valid while two compared candidates differ by less than
2^11 = 2,048. A stage moves a metric by -62 to +62. Any state is reached
from the best state of six stages earlier, so from the third step on the
metrics of the 64 states spread at most 6 x 124 = 744. In the first two
steps they spread at most the start offset plus four stages,
1,024 + 4 x 124 = 1,520. Two candidates add branch metrics that differ by
at most 248, so they differ by at most 1,520 + 248 = 1,768. That is below
2,048, so 12-bit metrics give the decisions of exact arithmetic on a block
of any length, the same as 13-bit metrics would, and no normalization is
needed.

The RTL adds BM + 128 (an unsigned byte) to each candidate, which raises
every metric of a step alike and changes no decision, and it forms each
comparison from the two metrics and half the difference of their branch
metrics in one carry chain.

Pipeline of one step
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - step
   * - 0
     - step issued, its LLRs selected from the branch metric unit's buffer
   * - 1
     - depunctured LLRs registered
   * - 2
     - sixteen branch metrics registered in the branch metric unit
   * - 3
     - branch metrics and the twenty halved differences between them
       registered in the lane pool beside the ACS nodes, with the step
       controls. The differences are held twice, once for the states with
       bit 4 clear and once for those with it set, to halve their loads.
   * - 4
     - new metrics, tags and decisions registered in the ACS nodes

The registers of cycle 3 keep the broadcast across the lane pool out of the
ACS cycle, and the step controls and decisions are delayed to match.

Windows and traceback
~~~~~~~~~~~~~~~~~~~~~

A block has S/2 steps, cut into windows of 64 steps (128 stages) from its
first step. The last window may be partial. Each state carries a
trace-forward tag. In the first step of a window the new tag of s'' is its
winning predecessor p_winner, which is the state at the window boundary. In
the other steps the new tag is the tag of the winning predecessor.

The traceback of window w (not the last) starts at the end of window w+1
from state T, the tag of state 0 at that time. It walks the decisions of
window w from its last step back to its first. With s the state after step
k, d = dec(k, s), the emitted bits are u(2k+1) = s[5] and u(2k) = s[4], and
the previous state is {s[3:0], d}. The last window of a block is traced
from state 0 after the block's last step (the tail ends in state 0), and
the window before it from the tag of state 0 at that point. The traceback
emits each window's bits last first, and a reversal buffer of 128 bits puts
them back in order. The payload u(0) to u(B-1) is sent in order and the six
tail bits are dropped.

Flow control
~~~~~~~~~~~~

The survivor memory holds two windows. The ACS writes window w+2 over
window w while the traceback reads window w, so the ACS holds at every
window boundary until the traceback of the window that is about to be
overwritten can start and the reversal buffer has room for its 128 bits.
A traceback never stalls once it has started. A stall of ``out_ready``
therefore stops the ACS at the next window boundary, before it can
overwrite decisions that have not been traced.

A new block's ACS starts only when all tracebacks of the previous block
has finished. With ``out_ready`` high and the input ahead, the engine runs
one radix-4 step a cycle and sends two bits a cycle.

Memory layouts
--------------

Macros are 1R1W with a per-bit write mask. Read data appears in the cycle
after the read address. A read of a word written in the same cycle
returns unknown data in the project's macro model, and the design
avoids it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - memory
     - macros
     - layout
   * - staging
     - 2 x 128x64
     - even beats in macro 0, odd beats in macro 1, one beat a word, 256
       beats. Each codeword takes an even number of beats (a zero beat is
       added to an odd count), so it starts on a pair, and the engines pop
       one pair a cycle.
   * - posterior
     - 11 x 64x64
     - lane i in macro i/8, byte i mod 8. Word {slot, column}: slot 0 in
       words 0 to 23, slot 1 in words 32 to 55. The 56 bits of lanes 81 to
       87 are masked.
   * - check
     - 8 x 128x64
     - macro g serves lanes 10g to 10g+9, and macro 7 also lane 80. Each
       layer has three state words (min1 and min2 after the offset, and
       idx, 5 bits a lane, 55 bits for 11 lanes) and sign words with the
       rneg of five edges a word (55 bits for 11 lanes).
   * - survivor
     - 2 x 128x64
     - one radix-4 step a word, states 0 to 31 in macro 0 and 32 to 63 in
       macro 1, two bits a state, two windows of 64 words
   * - Q FIFO
     - flip-flops
     - 23 entries of 8 bits in each lane, stored inverted, each entry
       behind its own clock gate

Window w of a block (counted from 0) uses words 64 (w mod 2) to
64 (w mod 2) + 63. Step k of the window goes to word offset k when bit 1 of
w is 0 and to offset 63 - k when it is 1. The window after next therefore
fills the same half in the reverse order while the traceback reads it from
the window's last step down, each write one word behind the read, and the
two windows share 128 words without a spare.

Output
------

Both engines send chunks of up to 81 bits to the packer, with the number of
valid bits (LSB first), a last flag, an error flag and the stream. The
packer fills 64-bit beats, first bit in bit 0, and ends the codeword's last
beat with zeros. An error chunk (count 0, last and error set) makes the
packer discard a partly filled beat and send one error beat instead. The
beats and their rules at the port are given in the FEC decoder interface,
section Output port.

Configuration and status
------------------------

The register block runs on ``cfg_clk``. It sends the configuration
(``llr_shift``) to the core by request and acknowledge with held data, and
the held register has no reset, so a transfer cannot deliver a torn word.
It sends after each CONTROL write, after ``cfg_rst_n`` ends (the reset
values) and after ``rst_n`` ends. The core applies the configuration at the
first beat of the next codeword. ``config_valid`` falls with the core reset
and rises when a configuration has arrived, and ``llr_ready`` stays low
until then.

The register block's logic enters reset only at the fourth ``cfg_clk``
edge after ``cfg_rst_n`` falls, and until then it can still send a
configuration that holds the value from before the reset. The core
therefore sees the ``cfg_rst_n`` pin through a synchronizer of its own on
``clk`` (``u_pin_sync``), which sees the pin fall within three ``clk``
edges. The core takes a request one cycle after its synchronizer shows
it, only while it sees the pin high, and after a register reset only once
it has seen the request low with the pin high again (``config_blocked``).
A request raised just after the pin fell is refused even when the pin's
synchronizer resolves a cycle late, because of the cycle of delay.

Core status returns the same way, one snapshot a read. The counters of
dropped and decoded codewords live in the register block and count pulses
from the ingress and the packer. The core clears ``drop_seen`` in each
capture cycle and the snapshot takes the flag to the register side, where
``drop_pending`` keeps it until a read that carries it is taken, that is
until ``reg_req`` is still high at the first ``cfg_clk`` edge at which
``reg_ack`` is high (``snapshot_sent`` marks that edge). A status request
stays up through a register reset until the core's acknowledge or its
reset is seen, so the flag of every snapshot that the core takes reaches
``drop_pending``, and a held read starts again once the request has
fallen. Only a core reset clears ``drop_pending``.

Clock gating
------------

The lanes are clocked in nine groups of nine lanes, of which z = 27, 54 and
81 use three, six and nine. The clock gates below are placed, each a
``clock_gate`` on the kit's integrated clock gate cell.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - gated registers
     - clock on while
   * - branch metrics and differences beside the ACS nodes (one gate)
     - the BCC engine has work (ACS, traceback or packing) or a BCC
       codeword waits at the head of the queue
   * - ACS nodes of 16 states (four gates)
     - a step or an init is in the trellis stage
   * - LDPC registers of a lane group that load every cycle (one gate a
       group)
     - the LDPC engine runs and the group lies below z
   * - LDPC registers of a lane group that load on one control (twelve
       gates a group, one a control)
     - that control is active and the group lies below z
   * - one Q FIFO entry of a lane group (23 gates a group)
     - that entry is written
   * - shift network output of a lane group
     - the LDPC engine runs and the group lies below z

A gated register needs no hold multiplexer, so the lane registers that load
on a control (offsets and signs read ahead, layer state, running minima,
layer result and written signs) sit behind the gates of their control.

Each gate's enable is ORed with ``core_reset``, so a synchronous reset
reaches the flops behind a closed gate. The test enable of each gate is
``scan_en``. The register files of the 1.1 GHz grade have gates of their
own from release 1.3, which take a register copy of ``core_reset``
(section Register-file clocks of the 1.1 GHz grade).

Resets
------

Each clock domain has a ``reset_sync``. Functional flops use a
synchronous active-high reset (``core_reset`` in the ``clk`` domain,
``cfg_reset`` in the ``cfg_clk`` domain) or none, because the kit's scan
flops have no asynchronous reset. Only the flops of ``reset_sync`` and
``sync_cell`` differ.

The synchronizer gives two outputs. The port reset reaches the registers of
``llr_ready`` and ``out_valid`` one clock before the logic reset reaches the
logic behind them, so no port accepts a transfer while that logic is in
reset, and no raw asynchronous reset reaches a port.

A core reset alone cuts an output codeword short without ``out_last``, and
no beat from before the reset leaves after it. The registers keep their
values. A register reset alone returns the registers to their reset values
and sends those values to the core, which applies them at the next
codeword's first beat while traffic continues. Each domain's reset state is
synchronized into the other, the register reset's pin also straight into
``clk`` (section Configuration and status), and the minimum lengths are
given in the FEC decoder interface, section Resets.

Floorplan
---------

The core outline comes from the synthesized netlist, with every flop
counted at the area of its scan twin:

    core area = (cell area + 5,946 um2 of macros) / 0.50

at an aspect ratio of 1.6:1 with the long axis west to east, rounded to
whole row pairs and to the site and track pitches. The macro area is
11 x (8.36 x 28.0) + 12 x (8.36 x 33.6) = 2,575 + 3,371 um2. The first
synthesis holds 20,297.5 um2 of cells with scan flops, which gives a core
of 289.872 x 180.900 um (1.602:1) and a die of 292.032 x 183.060 um. That
is 35% larger than the 250 x 155 um first expected, which assumed
13,400 um2 of cells. The outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bcab5fe. Its synthesis holds 18,075.9 um2 of
cells with scan flops, so the outline is fixed at a core of
277.344 x 173.340 um (1.600:1) and a die of 279.504 x 175.500 um, with the
core 1.08 um inside the die on every side. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, and the outline
does not move.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - region
     - contents
   * - west band
     - ``llr_`` pins, ``llr_ingress``, the two staging macros flush with
       the west edge above and below the pins, the loader
   * - north row
     - the 11 posterior macros upright, each above its eight lanes, in
       mirrored pairs that share one pin channel, with the shift network
       below them
   * - centre
     - the lane pool, lanes 0 to 80 west to east below their posterior
       macros, with the 648-bit lane bus running west to east and no macro
       in its path
   * - south row
     - the eight check macros, each below its lane group, then the two
       survivor macros at the east end
   * - east band
     - traceback unit, output packer, ``out_`` pins
   * - north edge
     - three pin groups, each in a stretch that no posterior macro's halo
       reaches: the register port with ``cfg_clk`` and ``cfg_rst_n`` at
       the west end above ``register_block``, ``clk`` and ``rst_n`` in
       the stretch nearest the core's centre, scan at the east end

Release 1.1.1 changes the register block after the freeze, at the request
of the SoC's firmware, which reads the counters at long intervals. A count
that wraps cannot tell it how many codewords were lost, nor whether a new
one was dropped once the count has stopped, so DROPPED and DECODED now stop
at 0xFFFF, STATUS bit 3 (``drop_seen``) flags a drop since the previous
snapshot, and ID bits [7:0] count the metal revisions (0x01). The change is
made in metal only on the base layers of release 1.1, and the outline does
not move. DROPPED stops through a
register (``dropped_full``) that is set on the step to 0xFFFF, because the
16-bit decode in front of the counter's carry chain missed setup at SS by
71 ps in metal. DECODED stops through a decode of its count, which its
slower pulse leaves time for. Section Spare cells gives how the change
uses the spares.

Release 1.1.2 mends two faults of the register block, also in metal only
on the same base layers. A register reset that ended a status read in
flight lost ``drop_seen``, and a register reset that began shortly before
a core reset ended let the core take a configuration with the value from
before the register reset, so that ``llr_ready`` rose while ``cfg_rst_n``
was still low and the first codeword took the old shift. Section
Configuration and status gives the mended logic, and ID bits [7:0] read
0x02. The gated die of release 1.5 holds the same mend, laid out anew.

The frozen design stays in place as the RTL, benches, constraints and flow
of release 1.1 (``rtl/``, ``tb/``, ``constraints/``, ``design.json``,
``flow/``), so that ``make layout-final`` builds 1.1's routed database from
them, and ``make base`` holds its DEF to 1.1's digest. The change lives in
``eco/``: the RTL and bench changes as patches (``rtl.patch``,
``tests.patch`` and ``tests_capture.patch`` of 1.1.1, ``rtl_1_1_2.patch``
and ``tests_1_1_2.patch`` of 1.1.2), the patch table of spare connections
from the frozen design to 1.1.2 (``patch_table_1_1_2.csv``, which holds
1.1.1's connections as well) and the change's own scripts. 1.1.1's own
table (``patch_table.csv``) is kept for a rebuild of release 1.4 (tag
v1.4) and is no longer read. Make applies the patches to a copy in
``build/eco/src``, never to the checkout, and synthesizes, simulates and
signs off 1.1.2 from that copy. The frozen design is signed off by
``signoff/fec_decoder.toml``, the change by
``signoff/fec_decoder_eco.toml``, which has the same limits, a frozen table
against the frozen design's DEF and goals of no cell added, removed,
resized or moved.

The placement of the frozen RTL (the layout picture by unit) keeps the
macro rows, the west band and the lane pool as planned. The placer spreads
the rest by its own wires: the branch metric unit stands in the west band
beside the ingress, the traceback unit and the output packer in the middle
of the east half, and the scheduler beside the loader in the north-west and
in the centre.

The lane pool fills the core between the macro rows. In the first full
placement its cells stood at 0.54 of the row area over their box and at
most 0.64 in a 10 um bin, and one global route left 25 gcell edges over by
one track. M6 over the macros carries lane-bus wires. The placer gathers
the 64 ACS nodes, which the trellis ties together, at the east end beside
the survivor macros.

Each cell must lie within 30 um of a tap cell in its own row, which is the
kit's tap distance. The kit's flow places no tap in a row shorter than
14 um beside a macro, so the macros sit on the manufacturing grid and
flush with the core edge, and the row pieces shorter than 14 um that
remain beside a macro are removed.

A folded lane order (lanes 0 to 40 west to east and 41 to 80 back beside
them) would halve the longest rotation. The lane pool was placed with the
shift network alone in both orders. After global route the shift network
kept 102.9 ps in the straight order and missed by 8.3 ps in the folded
one, because the rotator is placed as one compact block in either order
and the folded order only mixes bytes of lanes that lie apart inside it.
The straight order is kept. The run records First full placement and Lane
pool with the shift network alone give the figures.

Clocks
------

``clk`` (1.0 GHz) drives one tree. The ``rclk`` and ``wclk`` pins of the
macros hang on it about 40 ps ahead of the registers that drive them, which
covers the macros' 50 ps hold time without delay cells on their roughly
3,300 inputs. The west and east port registers are balanced within the
sign-off window. ``cfg_clk`` (200 MHz) is asynchronous to ``clk`` and has
its own small tree for the register block. In scan shift both clocks run
at 100 MHz.

Scan and power
--------------

All functional flops become scan flops after the floorplan. They
are stitched by location after global placement, so that placement sees
the scan wires, and stitched again once the clock tree is built, in the
order of a depth-first walk of each clock's tree, nearest branch first.
Neighbours in a chain then share a leaf buffer or a near branch, and a
shift path needs no hold delay for the skew between far leaves. The walk
is cut into 16 chains whose lengths differ by at most one flop. The
``cfg_clk`` registers go into one chain as one piece, with a lockup latch
at each change of clock domain, and no chain ends on the first stage of a
synchronizer. ``scan_en`` has a buffer tree and drives the test enable of
each clock gate.

The power grid uses follow-pin rails on M1 and M2, straps on M5 and a mesh
on M8 and M9, with the supply pins on M9. Each strap layer must cross the
next one up, and M6 and M8 are both horizontal, so M5 joins M8 through
stacked vias, which keeps M6 and M7 free for signals. The macros' M4 supply
stripes are joined by M5 straps over each macro. Signals use M1 to M7 only.

Spare cells
-----------

Spare modules are laid into the base layers so that a later fix of a
fault or a register can be made in metal only. Each module is 21 cells in
two abutting rows, all RVT from the approved list, and the layout stage
that inserts them names every cell ``spare_mNN_kind_index`` (NN the module
number). The drives are those that the design's own cells use most, by
the cell count of the final netlist of release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - cell
     - count
     - reason
   * - ``SDFHx1_ASAP7_75t_R``
     - 3
     - the flop of 27,627 of the design's 29,512 registers; it has no
       reset, like every flop of the design, whose resets are synchronous
       through logic
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - the design's drive of both
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - ``OAI22x1`` is the design's only OAI22 (1,813), ``AOI22x1`` its
       most used AOI22
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - the design's most used drives of both
   * - ``AO22x1``
     - 2
     - the kit has no two-input multiplexer, and synthesis builds every
       multiplexer from AND-OR cells and inverters; ``AO22x1`` with one
       of the module's inverters on the select is the multiplexer
   * - ``AO32x1``
     - 1
     - the design's most used logic cell (16,806), the form that its
       multiplexers take
   * - ``INVx1``, ``INVx2``
     - 2, 1
     - ``INVx1`` is the design's most used inverter (11,435)
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - ``BUFx2`` is the hold buffer of the repair after routing,
       ``BUFx4`` the port buffer
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the low tie drives every input of the module; the high tie is left
       open as a constant one for a later change

RVT is the threshold of 79% of the design's standard cells, so a spare
that replaces or joins a gate times like the logic around it. It also
leaks least of the three, and the spares add nothing to the SLVT share.

The modules are inserted after global placement and fixed. Four go into
each unit where a change is likeliest, near the centres of four groups of
the unit's cells as global placement left them, found by instance name
(``u_registers``, ``u_ldpc.u_scheduler``, ``u_packer`` and
``u_ingress``). The others are then added one at a time where each brings
the most sites within 23 um, until every standard-cell site is within
23 um (Manhattan) of a module's outline, 2 um inside the 25 um that the
layout must keep. Modules stand only on free row spans clear of tap cells,
on the site grid and in the rows' own orientation. Each takes the least
crowded span within 15 um of its target, a full 10 um window round it
costing as much as 20 um of distance, so that legalization moves few
cells. Set down among the ACS nodes without that rule, ten modules pushed
their cells apart and cost 26 ps of setup at SS. Spreading the whole
placement again round the spares instead scattered the register block's
registers over 20 x 71 um, where they had stood in 11 x 14 um, and raised
the insertion delay of ``cfg_clk`` by 11.5 ps at SS, so the placement is
left as global placement made it.

Every input of a spare cell is tied to its module's ``TIELOx1``, the
flops' ``D``, ``SE`` and ``SI`` included, and every output is left open.
The tie nets are routed like any signal net.

The spare flops are sinks of the clock tree. The flops of the register
block's modules take ``cfg_clk``, ``cfg_clk`` and ``clk``, because that
block holds both domains, and every other spare flop takes ``clk``. They
are left off while the tree is built and then hung on the nearest leaf
buffer of their clock that drives registers without a clock gate, because
a few more sinks reshape the small ``cfg_clk`` tree: with the eight spare
flops among its 75 sinks the tree builder made five leaves of up to 25
registers, where it makes eight of up to 12 for the 67 registers alone. A
flop added later in metal therefore has a clock that the tree already
delivers and sign-off already times, and the change draws only its data
and output wires. A tied clock pin would save the spare flops' clock
power, but a later change would then have to draw a clock wire to a leaf,
which loads that leaf and moves the skew of every register on it then,
untimed until the change is signed off. The spare flops add about 0.8% to
the tree's sinks.

The spares are on no scan chain, because their inputs are tied. A spare
flop used by a later change is therefore not scanned. Its own stuck-at
faults and the faults that only it observes are then untested, unless the
change also takes the flop into a chain by joining its ``SI`` to a
neighbour's ``QN`` and its ``SE`` to ``scan_en`` in metal, which moves one
chain's length by one flop.

A change picks its spares by function and place. Its logic is derived by
hand from the new RTL and the base netlist, in the two-input and AND-OR
forms that the modules hold, and each gate goes to the nearest module that
still has a free cell of its kind, so that its wires stay within the
unit. Where a gate needs a constant one, the change joins the inputs of an
AND-OR cell in pairs (``A1`` with ``A2``) rather than connecting the
module's ``TIEHIx1``, so that every cell that the change uses already had
a connection in the base layers. The change then lists every pin that it
moves in a patch table, which the layout stage applies by instance and pin
name, and which ``make spare-check`` reads to hold the used spares to
their new nets and every other spare to its tie.

Release 1.1.1 uses 42 cells of the register block's four modules, three of
them flops on ``clk``: ``drop_seen``, its snapshot (bit 33 of the RTL's
``status_hold``) and ``dropped_full``. They stand on no scan chain, so
their own stuck-at faults and the faults of the 19 gates that only they
observe are not tested by scan: the 16 gates in front of
``dropped_full`` (the decode of 0xFFFE and its merge), two in front of
``drop_seen`` and the snapshot's multiplexer. Scan also cannot set these
flops, so the gates that they drive (the increment gate of DROPPED and
read-data bit 3) are tested only with the flops at their reset value. This
is about 0.02% of the design's cells, and the unit bench of the register
block and the top-level testbench test the function. The DECODED decode
and the ID term feed scanned flops and stay testable.

Release 1.1.2 uses 21 more spare cells, 63 in all, and moves one cell of
1.1.1 (``spare_m01_ao22_1``) from ID bit 0 to ID bit 1. Its six flops are
``snapshot_sent`` and ``drop_pending`` on ``cfg_clk`` in the register
block's modules 0 and 2, ``config_blocked`` on the last free ``clk`` flop
of those modules (module 3), and the pin's two-flop synchronizer and
``config_request_late`` in module 59, 21 um south of the register block,
the nearest module with free ``clk`` flops. That module also gives ten of
the gates and module 7 (33 um east) three, because 1.1.1 left the register
block's modules with inverters, buffers, XOR and XNOR cells only. The
``config_ack`` term is taken from the flop's own output through a spare
inverter, because the base layers route the existing inverted copy of
``config_ack`` on M5, which the change must leave alone. None of the six
flops is on a scan chain, so their stuck-at faults and those of the eight
gates that only they observe are not tested by scan.

The spares hold about 1% of the standard-cell area, against a budget of
at most 2%. Placement, the clock tree, repair and the repair after
routing neither move, size nor remove them: the cells are fixed and held
from insertion on (the flops only once the tree is built, because the
tree builder refuses to clock a cell that it may not touch), and the tie
nets are held against buffering. ``make spare-check`` compares the final
layout with the record that the insertion stage writes.

Speed grades
------------

The block comes in two speed grades with the same function, registers,
outline and pins, so that the SoC can place either in the same slot. The
SoC instantiates one grade or the other, and both read ID 0x0FEC0102, so
the grade is fixed by the views that the SoC takes, never by a register.
The gated die of release 1.5 serves both grades. It is one die with one
set of masks, signed off at 0.909 ns for the 1.1 GHz grade and again at
the 1.0 GHz limits under the frozen constraints. It draws less power than
release 1.1.1's die, because its register-file clocks are gated. SoCs
already built keep release 1.1.1's die, which release 1.1.2 mends in
metal only, and every release run rebuilds it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - item
     - 1.0 GHz on release 1.1.1's die
     - 1.1 GHz grade
     - 1.0 GHz on the gated die
   * - release
     - 1.1.2, which replaces 1.1.1 in metal
     - 1.5, which replaces 1.3 (and 1.2)
     - 1.5, which replaces 1.4
   * - core period at SS
     - 1.0 ns
     - 0.909 ns
     - 1.0 ns
   * - RTL
     - 1.1's, with the patches of ``eco/`` on a copy
     - the same patches and the register-file clock gates on a copy of
       its own
     - the 1.1 GHz grade's copy
   * - layout
     - 1.1's base layers with the metal change of 1.1.2
     - laid out anew from the synthesis of that RTL at 0.909 ns
     - the 1.1 GHz grade's die, held to its digests
   * - constraints
     - ``constraints/func.sdc``, ``shift.sdc``
     - ``constraints/fast/func.sdc``, ``shift.sdc``
     - ``constraints/func.sdc``, ``shift.sdc``
   * - flow settings
     - ``flow/config.mk``
     - ``flow/fast/config.mk``, with the hooks of ``flow/fast/``
     - none of its own
   * - sign-off
     - ``signoff/fec_decoder_eco.toml``
     - ``signoff/fec_decoder_fast.toml``
     - ``signoff/fec_decoder_gated.toml``, with a goal of at most 195 mW
       on the workload at TT

The port delays stay the same in picoseconds at 1.1 GHz, because the
neighbours' clock-to-output and wire delays do not shrink with the
block's clock. The crossings and the asynchronous inputs are bounded by
one core period, 909 ps. The register clock, the scan shift clock, the
uncertainties and the derates are those of the 1.0 GHz grade.

Period budget
~~~~~~~~~~~~~

At 0.909 ns a one-cycle path has 879 ps after the 30 ps of setup
uncertainty, for the clock-to-output delay, logic, wire and setup time
under the 5% derates, plus whatever the capture clock arrives later than
the launch clock. The ACS loop is budgeted at zero skew. Many of its paths
start and end in the same node (in the first placement at 0.909 ns
``metric_state[3]`` to ``metric_state[12]`` of one node was within
10.3 ps of the worst path), and around a loop of the trellis the skew that
one path gains is taken from the next, so skew is no lever for the loop.
In release 1.1 the worst ACS path used 927 ps of its 970 ps (setup
+42.7 ps at 1.0 ns), so at 0.909 ns it is 48 ps short at sign-off and
about 58 ps in the flow, which reads 9 to 10 ps lower. Only 24 ps of that
path is wire, so the 48 ps must come from its cells: threshold flavour
and size. SLVT stands at 6.6% of the 32% allowance in the 1.0 GHz
grade.

The shift network and the lanes' update loop keep their structure. The
shift network is one cycle of 7 to 10 gate levels and 400 um or more of
wire, and the layered update loop stays at seven cycles. At 0.909 ns
neither had a failing endpoint at placement, so neither needed more than
the repair (``runs/fast_trial.rst``).

Layout of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan, macros, power grid, spare modules and their plan, scan
stitching, clock-tree settings and the repair after routing are the
frozen design's. In release 1.2 three things differ, each for a reason
of its own, and release 1.3 adds a fourth.

- Synthesis maps the RTL at 0.909 ns, which costs 821 cells (98,240
  standard cells against 97,419 for 1.1.1).
- Every signal pin is placed where release 1.1 has it, from release 1.1's
  pin order view (``fast/pins_1_1.csv``), ahead of the pin placer. The
  placer alone follows the placement and put 249 of 277 pins elsewhere in
  their groups in the first trial.
- The repair after the clock tree works to a setup margin of 10 ps at SS
  instead of 0, because sign-off reads setup about 7 ps above the flow and
  the repair is the ACS loop's only lever. It moves the loop's cells to
  LVT and SLVT and up in size, and the SLVT share rises from 6.6% to 9.5%
  of the routed cells.
- From release 1.3 the clock-tree hooks are the grade's own, because they
  hang the register files' port gates on the tree (section Register-file
  clocks of the 1.1 GHz grade).

The worst path at sign-off (setup +22.4 ps at SS in the release run of
1.2) still runs between ACS nodes, from a node behind the clock gate of
one trellis quarter into a node behind another's, where the capture clock
arrives earlier than the launch clock. Balancing the quarters' gated trees
is the next lever for the paths between nodes, and SLVT for the loop
itself, with most of the allowance left.

Register-file clocks of the 1.1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the 1.1 GHz grade clocks each port of each register file
through a clock gate of its own, because the macros' clock pins draw
power on every edge whether the port acts or not. In release 1.2 the 46
``rclk`` and ``wclk`` pins took 136.0 mW of the grade's 268.0 mW on the
workload at TT (run record Power of the 1.1 GHz grade, release 1.2). The
1.0 GHz grade keeps its ungated macro clocks.

Each wrapper (``ram_1r1w_128x64``, ``ram_1r1w_64x64``) holds two
``clock_gate`` instances on the kit's ICGx1 cell, one for each port, so
the 23 register files (2 staging, 8 check and 2 survivor of 128x64, 11
posterior of 64x64) have 46 gates.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - gate pin
     - connection
   * - clock
     - ``clk``
   * - enable
     - the port's ``read_enable`` (read gate) or ``write_enable`` (write
       gate), ORed with ``gate_reset``
   * - test enable
     - ``scan_en``
   * - gated clock
     - the macro's ``rclk`` or ``wclk``, through one clock buffer in the
       layout

A macro reads only when ``ren_in`` is 1 and writes only when ``wen_in``
is 1, so the gates remove only edges at which it does nothing, and the
rule of section Memory layouts on a read and a write of one address in a
cycle still holds. While ``scan_en`` is 1 every gate is open, and the
macros see every shift edge as in the 1.0 GHz grade. Every gate is open
throughout core reset, as section Clock gating requires.

The reset term is ``gate_reset``, a register of the top level that loads
the port reset of the core's ``reset_sync`` on ``clk``. It is a second
copy of that synchronizer's logic stage, with the same input and clock,
so it equals ``core_reset`` in every cycle. The copy is used because
the 46 gates' loads on ``core_reset`` itself made synthesis rebuild the
lane pool for speed. The grade's copy then gave 100,187 cells after
synthesis, above the ceiling of 100,000, and 98,445 with ``gate_reset``
(syntheses of the grade's copy before commit ead95eb, ``runs/fast_gating.rst``).

Clocked cycles and expected saving
''''''''''''''''''''''''''''''''''

The enables were measured on the RTL of release 1.2 while the testbench
ran the sign-off workload at 0.909 ns. A port is clocked at an edge when
its enable was 1 before that edge. The table gives the share of the 7,185
edges in the bench's workload window (126 to 6,664 ns) and the saving
expected over the whole run. Every port of a memory has the same counts.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - memory
     - ports
     - read clocked
     - write clocked
     - saving
   * - posterior, 11 x 64x64
     - 22
     - 72.6%
     - 86.4%
     - 15.5 mW
   * - check, 8 x 128x64
     - 16
     - 22.2%
     - 24.9%
     - 36.6 mW
   * - staging, 2 x 128x64
     - 4
     - 13.6%
     - 13.6%
     - 10.3 mW
   * - survivor, 2 x 128x64
     - 4
     - 0%
     - 0%
     - 11.8 mW
   * - all
     - 46
     -
     -
     - 74.3 mW

The macros' Liberty gives ``rclk`` and ``wclk`` 1.345 pJ on every rising
and every falling edge, for both sizes. A port whose gate stays closed for
a cycle saves both edges, 2.69 pJ. Sign-off averages power over the whole
bench run (7,501 cycles in 6,825.7 ns), in which the duties are up to
4 points below the window's, and the saved edges of the 46 ports over that
time come to 74.3 mW. Release 1.2's 268.0 mW would then fall to about
193.8 mW. This is an estimate from the measured duty, not a measurement.
It leaves out the power of the gates themselves, and the 26
cycles of core reset in the run, in which the gates are open, take about
0.5 mW from it. The figure per macro that sign-off adds whatever the
activity (89.1 mW in all at 1.1 GHz) does not change.

Sign-off's workload is LDPC only, so the survivor memories are idle in it
and power in BCC mode is not measured by sign-off.

Gates in the layout
'''''''''''''''''''

The grade's clock-tree hooks take every gate's clock input off ``clk``
before the tree is built and hang the gates on the finished tree. Each
gate stands beside its macro's clock pin, just outside the macro's halo,
and is sized up to ``ICGx8DC_ASAP7_75t_L`` (on the approved list), which
drives the pin's 25 fF alone with a rise of about 40 ps at SS. The
``ICGx1`` of the RTL would give about 330 ps, beyond the 60 ps allowed at
a clock pin and the 227 ps that the macros' Liberty covers. A clock buffer
after an ``ICGx1`` was tried first. Gate and buffer took about 80 ps, so
the gates needed branches that no macro had near it, and the far branches
gave the gates' clock pins 137 ps of slew.

Each gate is first fed from the nearest branch of the tree, then from the
branch that puts the macro's clock pin ``MACRO_CLOCK_LEAD`` (40 ps) ahead
of the mean arrival, at SS, of the registers that drive the port's
inputs. The gate's delay counts in the pin's arrival. The branches tried
are the four, among the upright tree nets within 80 um of the gate, whose
arrival comes nearest that target. The lead covers the macros' 50 ps hold
time without delay cells on their inputs (section Clocks). Where no branch
within reach gives it, the repair puts hold buffers before that macro's
inputs. The tree stage reports each pin's arrival against its feeders'
mean, and a check of the grade's netlist holds every ``rclk`` and ``wclk``
pin to a gate of its own, through at most one buffer that drives nothing
else.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - power on the workload at TT
     - 268.0 mW
     - 193.8 mW
   * - of it the register files
     - 228.9 mW
     - 155.2 mW
   * - lead of the macro clock pins over their feeders at SS
     - not recorded
     - 7.7 to 70.5 ps
   * - slew at the macro clock pins at SS
     - not recorded
     - 32.9 to 37.9 ps
   * - hold buffers, of them before macro inputs
     - 611, 44
     - 849, 54

Planned size
------------

The requirement names about 50,000 instances, and the limits of sign-off
set a ceiling of 100,000. The first synthesis of the full RTL
(commit 1e61109) counted 119,585 instances, 29,696 of them registers, in
23,957.5 um2, of which 5,824.8 um2 are the 23 macros by their Liberty
area. The 81 lanes and the 64 ACS nodes make up two thirds of it.

The RTL has since been changed for timing and area. The branch metrics are
registered beside the ACS nodes, with one table of twenty differences in
two copies, and the ACS loop is shorter, with 12-bit path metrics. The Q
FIFO entries, the pending layer state and the trace-forward tags are
stored inverted, because the kit's flip-flops have only an inverted
output. The lane registers that load on a control are clocked through
gates of their group, the offset is taken of the selected minima only, and
the Q FIFO has 23 entries. The synthesis of commit bcab5fe counts 96,932 instances,
29,512 of them registers, in 21,749.3 um2 with the same macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - synthesis, commit 1e61109
     - synthesis, commit bcab5fe
     - placement, commit 70a0dc2
   * - ``ldpc_engine``
     - 107,931
     - 86,127
     - 86,247
   * - of which the 81 lanes without their ACS nodes
     - 58,899
     - 46,223
     - 46,194
   * - of which the 64 ACS nodes
     - 20,078
     - 12,501
     - 12,385
   * - of which the rest of the lane pool
     - 10,211
     - 8,963
     - 8,547
   * - of which ``shift_network``
     - 5,857
     - 5,780
     - 5,778
   * - of which ``layer_scheduler``
     - 5,804
     - 5,724
     - 5,712
   * - of which ``posterior_memory``
     - 3,128
     - 3,127
     - 3,224
   * - of which ``posterior_loader``
     - 1,957
     - 1,949
     - 1,937
   * - of which ``check_memory``
     - 990
     - 1,090
     - 1,707
   * - of which other logic of the engine
     - 1,007
     - 770
     - 763
   * - ``bcc_engine``
     - 4,887
     - 4,743
     - 4,843
   * - ``llr_ingress``
     - 2,680
     - 2,495
     - 2,495
   * - ``output_packer``
     - 2,078
     - 2,009
     - 2,007
   * - top level
     - 775
     - 340
     - 320
   * - ``llr_staging``
     - 758
     - 745
     - 873
   * - ``register_block``
     - 465
     - 462
     - 461
   * - ``reset_sync`` (two)
     - 11
     - 11
     - 11
   * - buffers added by placement (repair, ``scan_en`` tree, ports)
     - -
     - -
     - 8,365
   * - scan lockup latches
     - -
     - -
     - 4
   * - total
     - 119,585
     - 96,932
     - 105,622

The layout adds buffers and repair cells. The first full placement held
130,022 standard cells besides its taps and end caps, above the ceiling.
The placement of the frozen RTL holds 105,622 cells besides taps and end
caps, and the routed layout of the same commit 107,749 instances,
23 macros among them, after the clock tree, its repair and the hold
buffers. This is the planned size of the block: about 97,000 instances
after synthesis and 108,000 routed. The requirement's figure of about
50,000 instances was an estimate made before the RTL existed, and the count
stays listed against it as an open item.

With 64 lanes each z = 81 layer takes two passes, and the requirements let
the z = 81 latency and interval scale to match. The 17 rows outside a pass
would need about 3,500 flip-flops to reach the write-back, or a second
rotator, so the saving comes to under 5,000 instances, about 5% of the
block. The lane count stays at 81, because that saving does not pay for
doubling the z = 81 latency and interval.

Budgets and margins
-------------------

Timing
~~~~~~

The corner is SS at 0.63 V and 100 C with a 1.0 ns period, 30 ps of setup
uncertainty and 5% OCV (0.909 ns for the 1.1 GHz grade, section Speed
grades). Three one-cycle paths set the clock.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - path
     - design measures
   * - shift network
     - register at the macros, 7 to 10 gate levels (six-input AO cells are
       off the approved list) and 400 um or more of wire. z = 27 feeds
       three copies of its lanes so that only z = 54 needs wrap inputs,
       each stage's select is replicated per column group, and the long
       stages route on M6 and M7. Placed as one compact block, it kept
       64 ps after global route in the first full placement.
   * - ACS loop
     - the state metrics cross lanes 0 to 63. In the first full placement
       every failing path was an ACS path (-84.9 ps after global route,
       25 cell levels), with the branch metrics still broadcast inside the
       cycle. The branch metrics are now registered beside the nodes, the
       metrics are 12 bits wide, each comparison is one carry chain and
       the winner passes two levels of two-way selects, as the tournament
       reads.
   * - lane subtract, saturate and compare
     - Q and its magnitude in cycle 3 and the minimum update in cycle 4 of
       the edge pipeline

Flip-flops are LVT or RVT. SLVT cells go only to failing paths, and their
share stays at or under 32% of instances. The macros' Liberty is typical
only (clock to read data 218 ps, setup and hold 50 ps), so figures that
rest on it are estimates and carry a 10% derate.

LDPC cycles
~~~~~~~~~~~

The largest z = 81 latency is 1,212 cycles on the RTL (1,216 in the model,
rate 1/2), which leaves 288 cycles against the limit of 1,500 and stays
under the design target of 1,400. The natural column order would give
1,390 cycles in the model, and the chosen order saves 174 of them. The
1944-bit rate-5/6 interval is 866 cycles on the RTL (863 in the model)
against 1,300, because the next codeword is loaded during the decode.

The loader needs 122 write cycles for a 1944-bit codeword (244 staged
beats, two a cycle). At rate 5/6 the decode writes the posterior memory in
8 x 79 = 632 of the 863 cycles of an interval, so 231 cycles are free for
the loader.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - memory
     - largest use
     - capacity
   * - staging
     - 244 beats of a 1944-bit codeword
     - 256 beats
   * - posterior
     - two slots of 24 words, 81 lanes
     - 64 words, 88 lanes
   * - check
     - 60 words (rate 1/2: 12 layers of three state words and two sign
       words, for layers of up to 10 edges)
     - 128 words
   * - survivor
     - two windows of 64 steps
     - 128 words
   * - Q FIFO
     - 23 entries (a layer of 22 edges and the next layer's first Q)
     - 23 entries

The longest layers have 22 edges (rate 5/6 at z = 27 and 54). Their Q
values are all still in the FIFO at t+4, when the first Q of the next layer
arrives, and the first of them leaves at t+5. No column order can hold more
in a lane, so 23 entries suffice.

Power
~~~~~

The macros are taken at 3 mW for each 64x64 and 4 mW for each 128x64, 81 mW
in all. The static IR drop must stay at or under 3% of each rail at the
power of the workload run.
