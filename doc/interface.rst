FEC decoder interface
=====================

The ``fec_decoder`` block has three ports besides its clocks, resets and
scan pins. LLRs arrive on the west port (``llr_``) on ``clk``, decoded bits
leave on the east port (``out_``) on ``clk``, and software reaches the
registers on the north port (``reg_``) on ``cfg_clk``. Both data ports are
valid/ready streams, and the register port uses a four-phase handshake.
Every input is registered next to its pin and every output leaves from a
register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register reset, active low, asynchronous
   * - ``llr_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``llr_ready``
     - out
     - 1
     - clk
     - the beat can be taken
   * - ``llr_data``
     - in
     - 64
     - clk
     - eight LLRs, LLR k in bits 8k+7 to 8k, a positive LLR means bit 0
       is more likely
   * - ``llr_last``
     - in
     - 1
     - clk
     - last beat of a codeword
   * - ``llr_stream``
     - in
     - 2
     - clk
     - stream ID, sampled with a codeword's first beat
   * - ``llr_desc``
     - in
     - 24
     - clk
     - descriptor, sampled with a codeword's first beat
   * - ``out_valid``
     - out
     - 1
     - clk
     - a beat is offered
   * - ``out_ready``
     - in
     - 1
     - clk
     - the beat can be taken
   * - ``out_data``
     - out
     - 64
     - clk
     - decoded bits, first bit in bit 0
   * - ``out_stream``
     - out
     - 2
     - clk
     - stream ID of the codeword
   * - ``out_last``
     - out
     - 1
     - clk
     - last beat of a codeword
   * - ``out_error``
     - out
     - 1
     - clk
     - error beat of a dropped codeword
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - access request
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - access done
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - cfg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL, stitched in the layout

LLR port
--------

A beat moves at a rising edge of ``clk`` when ``llr_valid`` and
``llr_ready`` are both high. The sender can insert idle cycles anywhere.
It can also lower ``llr_valid`` before the beat has moved, which takes the
beat back.
``llr_data`` holds eight 8-bit two's complement LLRs in codeword order,
LLR k in bits 8k+7 to 8k. Each LLR is log(P(0)/P(1)). ``llr_stream`` and
``llr_desc`` are sampled with the first beat of a codeword and ignored on
its other beats.

The block scales each LLR by ``CONTROL.llr_shift`` and saturates it, as
given in the FEC decoder specification, section Fixed-point formats. The
shift used for a codeword is the one that the core holds when the
codeword's first beat is accepted. The same section gives the shift that
suits LDPC codewords at rate 1/2.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - bits
     - mode
     - field
     - values
   * - 23
     - both
     - mode
     - 0 = LDPC, 1 = BCC
   * - 22:21
     - both
     - rate
     - 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6
   * - 20:19
     - LDPC
     - lifting size z
     - 0 = 27, 1 = 54, 2 = 81, 3 = reserved
   * - 18:0
     - LDPC
     -
     - must be 0
   * - 20:16
     - BCC
     -
     - must be 0
   * - 15:0
     - BCC
     - payload bits B
     - tail excluded, 1 to 65,535

A descriptor is reserved when an LDPC descriptor has z code 3 or a nonzero
bit in 18:0, or when a BCC descriptor has a nonzero bit in 20:16, B = 0, or
a stage count S = B + 6 that is not a multiple of 2, 2, 6 or 10 for rates
1/2, 2/3, 3/4 or 5/6.

The descriptor sets the expected number of beats.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mode
     - input beats
     - output beats
   * - LDPC
     - n / 8: 81, 162 or 243 for z = 27, 54 or 81
     - ceil(K / 64) with K = (24 - L) z information bits
   * - BCC
     - ceil(C / 8), with C = 2S, 3S/2, 4S/3 or 6S/5 coded LLRs for rates
       1/2, 2/3, 3/4 or 5/6
     - ceil(B / 64)

L is 12, 8, 6 or 4 for rates 1/2, 2/3, 3/4 or 5/6. The LLRs of a BCC
codeword are the coded bits after puncturing, in transmission order. Unused
LLRs in its last beat are ignored. A BCC block of B = 100 at rate 3/4, for
example, has S = 106, which is not a multiple of 6, so it is reserved,
while B = 102 gives S = 108, C = 144 and 18 input beats.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - LDPC output beats
     - rate 1/2
     - rate 2/3
     - rate 3/4
     - rate 5/6
   * - z = 27
     - 6
     - 7
     - 8
     - 9
   * - z = 54
     - 11
     - 14
     - 16
     - 17
   * - z = 81
     - 16
     - 21
     - 23
     - 26

Framing and drops
~~~~~~~~~~~~~~~~~

The block counts the beats of each codeword and expects ``llr_last`` with
the counted last beat. A codeword is dropped when its descriptor is
reserved, when ``llr_last`` comes before the counted last beat (early), or
when the counted last beat comes without ``llr_last`` (late). A dropped
codeword is handled as follows.

* The block accepts beats up to and including the beat with ``llr_last``,
  so framing recovers at the next beat.
* With an early ``llr_last`` the block fills the missing beats with zero
  LLRs inside, with ``llr_ready`` low while it does so.
* With a late ``llr_last`` the beats after the counted last beat are
  accepted and discarded.
* With a reserved descriptor no beat is decoded.
* ``DROPPED`` counts the codeword once.
* The codeword's output ends with one error beat. The error beat can
  leave before the codeword's last input beat has been accepted.

An error beat has ``out_error``, ``out_last`` and ``out_valid`` high,
``out_data`` = 0, and the codeword's ``out_stream``. A dropped LDPC
codeword and a codeword with a reserved descriptor send only the error
beat. A dropped BCC block is decoded as framed, so some of its beats may
already have left, and the error beat takes the place of its last data
beat. The receiver must therefore discard every beat since the previous
``out_last`` when it sees ``out_error``.

Output port
-----------

A beat moves at a rising edge of ``clk`` when ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, it and the beat
stay unchanged until the beat moves, unless the core is reset.

Each codeword gives a whole number of beats. Decoded bit 0 of the codeword
goes to bit 0 of its first beat and bit b to bit b mod 64 of beat b / 64,
and the last beat is filled up with zeros. For LDPC the bits are the K
information bits with bit n = 1 when the posterior of LLR n is negative. For
BCC they are the B payload bits, without the tail. ``out_stream`` carries
the codeword's stream on each beat, ``out_last`` marks its last beat, and
``out_error`` is high only on an error beat.

Codewords leave in the order in which their first beats arrived, whatever
their mode, stream or outcome. The output registers form a two-entry skid
buffer, and ``out_ready`` drives only the load enable of the registers at
the pins, so ``out_ready`` can fall in any cycle without a beat being lost
or repeated.

Register port
-------------

Each access is a four-phase handshake on ``cfg_clk``.

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. For a read
   ``reg_rdata`` holds the value while ``reg_ack`` is high, and for a write
   it is 0.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request can start once
   ``reg_ack`` is low.

When ``cfg_rst_n`` falls, the master can lower ``reg_req``, which withdraws
the access, or hold it, and a held access that has not been acknowledged
before ``reg_ack`` is held low is made after the register block has left
reset.

The ID and CONTROL registers are answered within the register domain. A
read of STATUS, DROPPED or DECODED takes a snapshot from the core, so its
acknowledge comes later, after a crossing in each direction.

.. list-table::
   :header-rows: 1
   :widths: 10 14 9 14 53

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x0FEC0102
     - [31:0] block identity. Bits [7:0] count the metal revisions of the
       block: 0x00 for release 1.1, 0x01 for release 1.1.1, 0x02 for
       release 1.1.2. The gated die of release 1.5 has 1.1.2's registers at
       both grades and reads the same value.
       The SoC instantiates one grade or the other, so the grade is fixed
       by the netlist and views that the SoC takes, not by this register.
   * - 0x001
     - CONTROL
     - RW
     - 0
     - [1:0] llr_shift, right shift of the LLRs (0 to 3). Other bits read
       0.
   * - 0x002
     - STATUS
     - RO
     -
     - [0] core_in_reset, [1] config_pending (a configuration has not yet
       reached the core), [2] core_busy (a codeword in the block, from
       the acceptance of its first beat until its last input beat has been
       accepted and its last output beat has moved), [3]
       drop_seen (at least one codeword was dropped after the flag was last
       taken). Other bits read 0.
   * - 0x003
     - DROPPED
     - RO
     - 0
     - [15:0] dropped codewords; stops at 0xFFFF and holds there until a
       core reset, which clears it
   * - 0x004
     - DECODED
     - RO
     - 0
     - [15:0] codewords and blocks ended by an ``out_last`` beat without
       ``out_error``; stops at 0xFFFF and holds there until a core reset,
       which clears it
   * - others
     -
     -
     -
     - read 0, writes ignored, acknowledged

Snapshots, counters and drop_seen
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of STATUS, DROPPED or DECODED is a snapshot: the core takes its
status, both counts and the drop flag in one ``clk`` cycle, the capture
cycle, and the read returns the register asked for from that capture.

* DROPPED and DECODED count up by one for each dropped or decoded codeword.
  A dropped codeword counts, and sets ``drop_seen``, at the third rising
  edge of ``clk`` after the beat that decides the drop has moved (the first
  beat of a reserved descriptor, the beat with an early ``llr_last``, or
  the counted last beat without ``llr_last``). A decoded codeword counts at
  the first rising edge after its last beat has moved. A count that has
  reached 0xFFFF stops there and holds until a core reset, so a reading of
  0xFFFF means 65,535 or more. Firmware that reads at long
  intervals learns from a held count that it has lost track, and from
  ``drop_seen`` whether a new drop happened since its previous read.
* ``drop_seen`` (STATUS bit 3) is set by each dropped codeword, also while
  DROPPED holds at 0xFFFF. A read takes the flag and clears it only if
  ``reg_req`` is still high at the first rising edge of ``cfg_clk`` at
  which ``reg_ack`` is high. A read that a register reset ends, or whose
  request falls before that edge, leaves the flag for the next snapshot.
  A STATUS read returns 1 if at least one codeword was dropped from the
  capture cycle of the last read that took the flag up to the cycle before
  its own capture.
* A drop in the capture cycle itself belongs to the next snapshot, as its
  count does: this snapshot's DROPPED does not yet include it and its
  ``drop_seen`` does not show it, and the next snapshot shows both.
* A core reset clears the flag as it clears the counts, and a register
  reset alone leaves both. While the register block sees the core in
  reset, STATUS reads 0x1 and DROPPED and DECODED read 0, as section Resets
  gives; such a read takes no snapshot and leaves the flag as it is.

Configuration
~~~~~~~~~~~~~

The register block sends the configuration to the core after each CONTROL
write, after ``cfg_rst_n`` ends and after ``rst_n`` ends.
``STATUS.config_pending`` is 1 from the write until the value has arrived
in the core. The core applies the configuration at the next codeword's
first beat, so all LLRs of a codeword use one shift. A codeword whose
first beat is accepted after ``config_pending`` has read 0 uses the new
value.

Resets
------

Both clocks must run while either reset is low, and each reset must be
held low for at least the cycles below. Outside reset either clock can stop
and start again. A transfer between the clocks, and a read of STATUS,
DROPPED or DECODED, then waits for the stopped clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - reset
     - ``clk`` cycles
     - ``cfg_clk`` cycles
     - at the nominal clocks
   * - ``rst_n``
     - 8
     - 4
     - 20 ns
   * - ``cfg_rst_n``
     - 8
     - 5
     - 25 ns

Each reset enters its domain through a two-flop synchronizer and a port
stage, and the lengths also cover the other domain. The register block
must see a core reset through its synchronizer on ``cfg_clk`` and end a
status read in flight. A register reset withdraws a configuration request,
and the core must see the request fall and drop its acknowledge before the
register block leaves reset. The testbench holds each reset for exactly
these lengths.

``llr_ready`` and ``out_valid`` are low from the fourth or fifth rising
edge of ``clk`` after ``rst_n`` falls, and ``reg_ack`` is low from the
fourth or fifth rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls. The
logic behind each port enters reset one edge later. After the reset rises
the port stays closed for four more rising edges of its clock, until that
logic has left reset, so no transfer is accepted while it is in reset. A
beat that moves before the port closes is an ordinary transfer of a
codeword that the reset discards.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - ``rst_n`` alone
     - The core's codewords are discarded. An output codeword is cut short
       without ``out_last``, and no beat from before the reset leaves
       afterwards. DROPPED and DECODED clear. While the register block sees
       the core in reset, which it does through a synchronizer a few
       ``cfg_clk`` cycles late, a read of STATUS returns 0x1, a read of
       DROPPED or DECODED returns 0, and all accesses are acknowledged.
       CONTROL keeps its value and is sent to the core again after the reset,
       before ``llr_ready`` rises.
   * - ``cfg_rst_n`` alone
     - The registers return to their reset values, ``reg_ack`` is low, and
       the reset values are sent to the core, which applies them at the
       next codeword's first beat. Traffic on the data ports continues,
       and the codewords already started keep their shift.
   * - both
     - Both outcomes above. ``llr_ready`` rises only after both resets have
       ended and the reset configuration has reached the core. When
       ``cfg_rst_n`` falls after ``rst_n`` has ended but before ``llr_ready``
       has risen, ``llr_ready`` rises either after both resets in this way
       or, if the configuration from before the register reset reached the
       core first, with that configuration, which the reset values then
       replace as in row ``cfg_rst_n`` alone.

The first access after a reset needs no wait. A beat can be offered on the
LLR port in the first cycle after ``rst_n`` rises, and it moves when
``llr_ready`` rises. A request can be raised on the register port in the
first cycle after ``cfg_rst_n`` rises, and it is acknowledged once the
register domain has left reset.

Latency
-------

An LDPC codeword has a fixed latency for each z and rate, from the cycle in
which its last beat is accepted to the cycle in which its last output beat
moves, as long as ``out_ready`` stays high. It does not depend on the
codewords before it, and at z = 81 it is at most 1,500 cycles. To keep it
fixed the block may hold ``llr_ready`` low before the last beat of an LDPC
codeword. The figures for each z and rate are given in the FEC decoder
specification, section Latency and interval.

BCC latency is not fixed. It grows with the beats staged ahead of the
block, at one radix-4 step a cycle, and with the final tracebacks of each
block still in the decoder. With ``out_ready`` high and the input ahead,
BCC output runs at two bits a cycle.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - CONTROL write during a decode
     - Codewords already started keep the shift they started with. The
       new value applies from the first codeword whose first beat is
       accepted after it has reached the core (``config_pending`` back to
       0).
   * - CONTROL write while an earlier value is still crossing
     - The earlier transfer completes, then the last written value is sent,
       and the core ends with it.
   * - status read while the value changes
     - The read returns one snapshot of the core, taken between the
       request and the acknowledge. Each counter value is one that the
       counter held in that time, and no value is torn.
   * - two register requests
     - Cannot overlap, because a request starts only after ``reg_ack`` is
       low.
   * - ``rst_n`` alone, ``cfg_rst_n`` alone, both
     - As given in section Resets, from any state and in any cycle of a
       crossing.
   * - reserved descriptor
     - Beats up to ``llr_last`` are accepted and discarded, DROPPED counts
       one, and one error beat leaves in the codeword's place.
   * - ``llr_last`` early or late
     - The codeword is dropped as given in section Framing and drops. The
       next beat starts a new codeword and decodes normally.
   * - ``out_ready`` low in mid-codeword
     - The beat on the port holds and nothing is lost. Decoding stops when
       the buffers in its path are full, and BCC decoding stops at the next
       window boundary. An LDPC codeword's latency grows by at most the
       number of cycles with ``out_ready`` low between its last input beat
       and its last output beat.
   * - mode change with traffic queued
     - The next codeword waits until the engine of the other mode has sent
       everything, so the order of results is kept. How many codewords
       can wait in the block before ``llr_ready`` falls is not fixed.
   * - codewords of different streams
     - Handled one after the other in arrival order, with no priority
       between streams.
