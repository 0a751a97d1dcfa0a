Edelweissa-PTC interface
========================

This document specifies what is seen at the ports of the encoder slice (``ptc_slice``) and the top
(``ptc_top``), and in the configuration ring. The coded tile format, the addresses, the rate and the
latency limit are given in the Edelweissa-PTC specification. Every transfer on a valid/ready interface
happens at a rising clock edge at which both valid and ready are high. A sender holds valid and its data
unchanged until the transfer.

Slice ports
-----------

Every slice port is synchronous to ``clk_core``. The scan ports shift on ``clk_core`` in the ``shift``
mode.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cfg_enable``
     - in
     - 1
     - input enable, ``in_ready`` is low while it is low
   * - ``in_valid``
     - in
     - 1
     - input transfer valid
   * - ``in_ready``
     - out
     - 1
     - the slice accepts the transfer
   * - ``in_data``
     - in
     - 512
     - beat b (0 to 3) of a tile, row 2b in bits 255 to 0 and row 2b+1 in bits 511 to 256
   * - ``in_tile``
     - in
     - 20
     - tile index, equal on the four beats of a tile
   * - ``in_frame``
     - in
     - 1
     - frame bit, constant within a frame, toggled after each end-of-frame marker
   * - ``in_eof``
     - in
     - 1
     - 1 for an end-of-frame marker (``in_data`` and ``in_tile`` ignored), 0 for a tile beat
   * - ``out_valid``
     - out
     - 1
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - the top accepts the beat
   * - ``out_data``
     - out
     - 512
     - beat data, zero while ``out_valid`` is low
   * - ``out_kind``
     - out
     - 2
     - 0 tile data, 1 header line, 2 end-of-frame marker
   * - ``out_index``
     - out
     - 20
     - tile index (kind 0), line index in bits 13 to 0 with the upper bits zero (kind 1), zero (kind 2)
   * - ``out_frame``
     - out
     - 1
     - frame bit of the tile, line or marker
   * - ``out_beats``
     - out
     - 2
     - beats in the burst minus one (kind 0), zero otherwise
   * - ``out_half``
     - out
     - 1
     - kind 0 only, the last beat of the burst carries one sector (odd sector count), held for every beat
   * - ``out_last``
     - out
     - 1
     - last beat of the burst, always 1 for kinds 1 and 2
   * - ``sts_idle``
     - out
     - 1
     - nothing in flight: FIFOs empty, no tile being coded, no valid header line, header clear finished
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Slice input
~~~~~~~~~~~

A tile is four beats in order, b = 0 to 3, with the same ``in_tile``. The slice counts the beats itself,
so a tile must always be sent whole. An end-of-frame marker is one transfer with ``in_eof`` at 1 and
comes only between tiles. Beats of consecutive tiles may follow back to back.

The slice accepts a beat only when its row FIFO has two rows free. ``in_ready`` is a register gated by
``cfg_enable``. It is low while ``rst_n`` is low, during the header clear after reset and while
``cfg_enable`` is low.

Slice output
~~~~~~~~~~~~

The slice sends three kinds of transfer on ``out_*``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - kind
     - beats
     - content
   * - 0, tile data
     - ceil(S/2)
     - beat j carries coded words 2j (bits 255 to 0) and 2j+1 (bits 511 to 256). On a half beat bits 511
       to 256 are zero.
   * - 1, header line
     - 1
     - the 32 header bytes of the slice's tile parity in bits 255 to 0, bits 511 to 256 zero
   * - 2, end of frame
     - 1
     - ``out_data`` zero

A burst occupies consecutive cycles. Once its first beat is transferred, every following beat is valid
in the next cycle, and a beat is held while ``out_ready`` is low. Every ``out_*`` output and ``sts_idle``
comes from a register. ``out_ready`` only decides whether the output registers load, and a second register
keeps the beat that the slice took in the cycle in which ``out_ready`` fell, so a burst goes on without a
gap when ``out_ready`` rises again. ``out_kind``, ``out_index``,
``out_frame``, ``out_beats`` and ``out_half`` stay constant through the burst, and ``out_last`` marks its
last beat. Tiles leave in the order they arrived. Header lines and markers are sent only between
bursts. A tile's burst precedes the header line that includes its byte, and everything of a frame
precedes that frame's marker.

Header lines
~~~~~~~~~~~~

The slice keeps 32 line slots, slot = line mod 32, each with a valid bit, line tag, frame bit and a count
of headers (every header byte counts, a repeated tile's too). Tile t puts its header byte at byte
h = (t mod 64) >> 1 of its line's half line (bits 8h+7 to 8h). A line is written back as one kind 1
transfer in three cases:

#. its count reaches 32;
#. a tile of another line or frame needs its slot, and the line is written back before the new byte;
#. at the end of a frame, after the frame's last tile, every valid line of that frame is written back
   and the marker follows.

A line is cleared after its write-back, so a later write-back of the same line carries only bytes
written since.

Slice reset and enable
~~~~~~~~~~~~~~~~~~~~~~

From the first rising edge with ``rst_n`` low every output is zero, and every tile, header line and
marker inside the slice is discarded. After ``rst_n`` returns high the slice clears its header SRAM in 256
cycles, during which ``in_ready`` and ``sts_idle`` stay low. ``in_ready`` then rises if ``cfg_enable`` is
high. A beat offered in the first cycle after the reset ends is therefore held by the sender and accepted
after the clear. ``cfg_enable`` low blocks input at once, also in the middle of a tile, and leaves the output side
running.

Top ports
---------

K is the stream and AXI4 port number, 0 to 2. Stream K feeds slices 2K and 2K+1, and port K carries
their writes.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 5.0 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, also the reset of the AXI4 ports
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``cmpK_valid``
     - in
     - 1
     - ``clk_core``
     - compositor beat valid
   * - ``cmpK_ready``
     - out
     - 1
     - ``clk_core``
     - the stream accepts the beat
   * - ``cmpK_data``
     - in
     - 512
     - ``clk_core``
     - two rows, as ``in_data``
   * - ``cmpK_tile``
     - in
     - 20
     - ``clk_core``
     - tile index
   * - ``cmpK_eof``
     - in
     - 1
     - ``clk_core``
     - set on the last beat of a frame (beat 3 of its last tile)
   * - ``axiK_awvalid``
     - out
     - 1
     - ``clk_core``
     - write address valid
   * - ``axiK_awready``
     - in
     - 1
     - ``clk_core``
     - write address ready
   * - ``axiK_awid``
     - out
     - 1
     - ``clk_core``
     - 0 for slice 2K, 1 for slice 2K+1
   * - ``axiK_awaddr``
     - out
     - 40
     - ``clk_core``
     - burst address
   * - ``axiK_awlen``
     - out
     - 8
     - ``clk_core``
     - beats minus one, 0 to 3
   * - ``axiK_awsize``
     - out
     - 3
     - ``clk_core``
     - constant 6 (64 bytes)
   * - ``axiK_awburst``
     - out
     - 2
     - ``clk_core``
     - constant 1 (INCR)
   * - ``axiK_wvalid``
     - out
     - 1
     - ``clk_core``
     - write data valid
   * - ``axiK_wready``
     - in
     - 1
     - ``clk_core``
     - write data ready
   * - ``axiK_wdata``
     - out
     - 512
     - ``clk_core``
     - write data
   * - ``axiK_wstrb``
     - out
     - 64
     - ``clk_core``
     - byte strobes
   * - ``axiK_wlast``
     - out
     - 1
     - ``clk_core``
     - last beat of the burst
   * - ``axiK_bvalid``
     - in
     - 1
     - ``clk_core``
     - write response valid
   * - ``axiK_bready``
     - out
     - 1
     - ``clk_core``
     - write response ready, high whenever the core is out of reset
   * - ``axiK_bid``
     - in
     - 1
     - ``clk_core``
     - response ID
   * - ``axiK_bresp``
     - in
     - 2
     - ``clk_core``
     - response, not zero sets the port's error bit
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data into the ring
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - copy the shift register into the update registers and send them to the core
   * - ``ring_capture``
     - in
     - 1
     - ``clk_ring``
     - load the status into the shift register
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - serial data out, bit 0 of the shift register
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, opens the clamps
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``
     - in
     - 29
     - see meaning
     - bit 4s+c is chain c of slice s (``clk_core``), bits 27 to 24 top ``clk_core`` chains, bit 28 the
       ``clk_ring`` chain
   * - ``scan_out``
     - out
     - 29
     - see meaning
     - same numbering as ``scan_in``

Compositor streams
------------------

A tile is four beats with the same ``cmpK_tile``. Each beat goes to slice 2K when its tile index is even
and to slice 2K+1 when it is odd, and the slice counts the beats in fours, so the compositor must always
send whole tiles. ``cmpK_eof`` is set only on the last beat of a frame. After
forwarding that tile the top sends an end-of-frame marker to both slices and toggles the stream's frame
bit. The first beat after a core reset starts frame 0.

Each stream takes its beats into an input stage of two entries at the west edge, and ``cmpK_ready`` is a
register. It is low while the core is in reset, while ``codec_enable``, the stream's enable or
``slice_reset`` keeps the stream inactive, until both slices of the pair have shown ``in_ready`` after the
stream became active, and while the entry that the next beat takes is full. The entries fill while the
slice that the head beat goes to cannot take it, or while a new frame waits for its base pair.
``cmpK_ready`` falls in the cycle after a beat fills the second entry, and rises in the cycle after the
head beat leaves. Stream 2 passes a second stage of two entries mid-way, so up to four of its beats wait
in the top. A stream at one beat a cycle needs tile indices that alternate in parity, and a stream whose
indices do not alternate runs at one slice's rate.

``cmpK_data``, ``cmpK_tile`` and ``cmpK_eof`` must be known (0 or 1) in every cycle in which ``clk_core``
runs, while the core is in reset too, and so must ``cmpK_valid``. Their value is free while
``cmpK_valid`` is low. A free entry of the input stage loads the port in every cycle, and these
flip-flops are on ``VDD``, so an unknown value there would leave always-on flip-flops unknown after reset.

A ring update that clears ``codec_enable`` or the stream's enable, or sets ``slice_reset``, closes the
stream at ``cmpK_ready`` only, also in the middle of a tile. The transfers at the first and second
``clk_core`` edges after the core loads the update are still taken, because ``cmpK_ready`` is a register
behind the registered stream state, and every transfer from the third edge on is refused. The load edge is
given in Configuration crossing. After ``codec_enable`` or the stream's enable is cleared, every beat that
the top has taken, in the input stage and on stream 2 in the leg buffer, and the end-of-frame marker still
go to the slices. A frame whose last beat was taken before the disable therefore ends, is written and
answered, and sets ``frame_done``, and ``idle`` reads 1 afterwards. A disable in mid-frame pauses the
stream until it is enabled again. A tile cut in mid-tile waits in its slice for its remaining beats, and
the codec does not report idle meanwhile. For the codec-off sequence the codec is disabled only after the
last beat of a frame on every stream.

Frames and base addresses
-------------------------

Each stream keeps two base pairs (data base and header base), one for each value of the frame bit. The
pair of a new frame copies the bases of the stream's ring configuration, as loaded in the core, in every
cycle until the frame's first beat leaves the input stage (on stream 2 the leg buffer) for its slice,
and holds them from that edge on. The pair is freed when that frame is done. If the pair still belongs
to the frame two back, which is not yet done, the first beat waits in the input stage until it is, and
``cmpK_ready`` falls once the stage is full. At most two frames of a stream are therefore in flight, and
every write of a frame uses the bases that were loaded when its first beat left the input stage.

That edge is the first one after the beat's transfer at the port (the second on stream 2) when the pair
is free and the slice takes the beat, and it comes later while either waits. A ring update that the core
loads after the transfer of a frame's first beat but before the beat leaves the input stage therefore
applies to that frame. The pins do not show the edge. An update meant only for later frames is safe
once a write of the current frame has appeared on port K.

A frame of stream K is done when the markers of both slices have passed port K and every write of both
slices issued before them has its response. The frame-done bit of stream K is then set in the status.

AXI4 write ports
----------------

Port K carries the writes of slices 2K and 2K+1, with ``axiK_awid`` set to the slice's parity. Each tile
burst and each header line becomes one write, at the address given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - write
     - AW
     - W
   * - tile data
     - ``awlen`` = beats - 1
     - the slice's beats in order, ``wstrb`` all ones except on the last beat of a half burst (bits 31 to 0
       only), ``wlast`` on the last beat
   * - header line
     - ``awlen`` = 0
     - half-line byte h of the slice with parity p in byte 2h+p, all other bytes zero, ``wstrb`` bit 2h+p
       set when that byte is not zero
   * - end-of-frame marker
     - none
     - none, the marker only closes the slice's part of the frame

The AW outputs come from one of three registers through a 3:1 multiplexer, and ``wdata``, ``wstrb`` and
``wlast`` from one of three registers through a 3:1 multiplexer, each selected by a register, so no input
reaches an AW or W output through logic alone. ``wvalid`` and ``awvalid`` are registers. A write's AW is
presented no later than its first W beat, in the same cycle or earlier, and never waits for ``wvalid`` or
``wready``. Its W beats follow on consecutive cycles while ``wready`` is high, and W bursts are never
interleaved. While ``awready`` and ``wready`` are high and the next write is waiting at the other slice,
it follows the previous one on W without an idle cycle, also after a one-beat write. The merge grants a
slice's next burst only in the cycle after the last beat of its previous one, so with ``awready`` and
``wready`` high at least one idle W cycle lies between two writes of one slice, and exactly one when the
second was already waiting. Beats that waited in the W buffer behind a low ``awready`` or ``wready`` can
follow back to back, those of two writes of one slice included. A slave that takes an AW only after the
first W beat of that write has appeared is served without a deadlock, but can see an idle W cycle after a
one-beat write. Up to three AWs and three W beats wait at the port while ``awready`` or ``wready`` is low.
At most 63 writes of one ID are outstanding, each counted from its grant, before its AW is presented, to
its response, and a slice's next write waits while it has 63. ``bready`` is high whenever the core is out
of reset. A response with ``bresp`` not zero sets the port's error bit, the write still counts as
answered, and coding continues. The tile counter of port K counts tile bursts whose last W beat has been
transferred.

``axiK_awready``, ``axiK_wready`` and ``axiK_bvalid`` must be known (0 or 1) in every cycle in which
``clk_core`` runs and the core is out of reset, whatever ``awvalid`` and ``wvalid`` are. The two ready
inputs select between next states of the port's control flip-flops that are prepared from registered
state, and an unknown select leaves those flip-flops unknown even where both next states agree. While the
core is in reset all five inputs are free, and ``bid`` and ``bresp`` are also free while ``bvalid`` is low.

Configuration ring
------------------

The ring is a 198-bit shift register ``sr`` on ``clk_ring`` with a set of update registers behind it. At
each rising ``clk_ring`` edge:

* ``ring_capture`` loads the status into ``sr[54:0]`` and clears ``sr[197:55]``;
* otherwise ``ring_shift`` shifts ``sr`` one place toward bit 0, taking ``ring_in`` into bit 197;
* ``ring_update`` copies ``sr``, as it was before the edge, into the update registers.

``ring_out`` is driven by ``sr[0]``. A full configuration is written by shifting in 198 bits, bit 0
first, and then strobing ``ring_update``. The status is read by strobing ``ring_capture`` and reading
``ring_out`` before each of the next 55 shifts, bit 0 first.

Configuration bits
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 40

   * - ``sr`` bits
     - field
     - default
     - meaning
   * - 65K
     - stream K enable
     - 0
     - stream K accepts beats
   * - 65K+32 to 65K+1
     - stream K data base
     - 0
     - data buffer address bits 39 to 8
   * - 65K+64 to 65K+33
     - stream K header base
     - 0
     - header buffer address bits 39 to 8
   * - 195
     - ``codec_enable``
     - 0
     - codec enabled, streams with their enable set accept beats
   * - 196
     - ``clamp_enable``
     - 1
     - clamp the slice outputs
   * - 197
     - ``slice_reset``
     - 1
     - hold the six slices in reset

Stream 0 takes bits 64 to 0, stream 1 bits 129 to 65 and stream 2 bits 194 to 130. The defaults apply to
``sr``, to the update registers and to the core copy.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``sr`` bits
     - field
     - meaning
   * - 18K
     - ``frame_done`` K
     - a frame of stream K was done since the previous capture, cleared by the capture
   * - 18K+1
     - ``axi_error`` K
     - port K received a response with ``bresp`` not zero since the previous capture, cleared by the
       capture
   * - 18K+17 to 18K+2
     - ``tile_count`` K
     - tile bursts written on port K, modulo 2^16, cleared by a core reset
   * - 54
     - ``idle``
     - every slice reports ``sts_idle``, no beat waits in the steering and no write is in progress or
       outstanding on any port

``idle`` is taken after the clamps, so it reads 0 while the clamps are on and while the core is in reset.
The status is sent from the core as a stream of snapshots, each carried by a four-phase handshake. A
capture shows a snapshot at most 16 ``clk_ring`` cycles old, and an event that happened at least 16
``clk_ring`` cycles before a capture is reported by that capture or an earlier one. A sticky bit is
reported by one capture and then cleared.

In captures after the edge that samples a ``ring_update``, and after the edge at which the ring requests
the reload that follows a core reset, ``idle`` reads 0 until the ring has loaded two snapshots after it saw
the core acknowledge that transfer. The second of them is taken after the core's load, so a capture after
a ring update reads ``idle`` 1 only once the codec is idle with the update loaded. The tile counts and
event bits are not held back.

The ring follows the core's reset through a two-flop synchronizer on ``clk_ring``. A capture sampled five
or more ``clk_ring`` cycles after the core enters reset, and before the ring sees it leave reset, shows
``tile_count`` and ``idle`` as 0, and no snapshot is loaded in that time. Event bits that reached the ring
before the reset are kept until a capture reports them. A core reset shorter than about one ``clk_ring``
period can pass without the ring seeing it, and the snapshots after it then carry the cleared counts.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The update registers reach the core through a four-phase request and acknowledge:

#. The ring copies its update registers into a held word and raises the request.
#. On the rising edge of the synchronized request the core loads every configuration bit from the held
   word in one ``clk_core`` cycle and raises the acknowledge.
#. The ring drops the request when it sees the acknowledge.
#. The core drops the acknowledge when it sees the request fall, and the ring may start the next transfer
   once the acknowledge is seen low.

A transfer starts after every ``ring_update`` and after every reload request from the core. Without an
open transfer the ring raises the request at the ``clk_ring`` edge after the one that samples
``ring_update``, and the core loads at the third ``clk_core`` edge after that, or at the fourth when the
request changes too close to a ``clk_core`` edge for the synchronizer to take it there. The core copy
therefore changes within two ``clk_ring`` cycles after the sampling edge. A transfer closes within 10
``clk_ring`` cycles of the edge that raises its request. A ``ring_update`` during an open transfer is kept
and sent by the next transfer, so the core always ends with the last update.

The core loads only on a rising request, so a ring reset, which only lowers the request, loads nothing.
When the core leaves reset it raises a reload request, and the ring answers with a transfer of its update
registers as they stand, without copying ``sr``.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - the two slices of a stream write the same header line
     - The slices own disjoint bytes (even and odd), each writes its own bytes in a separate write with
       only its non-zero bytes strobed, and the order of the two writes is free.
   * - two slices have a burst ready on one AXI4 port
     - Whole bursts are granted round robin when both wait. The order between the slices is free, and the
       order of one slice's writes is kept on its own ID.
   * - two responses of one port, one for each ID
     - They may arrive in any order and are counted per ID.
   * - a tile burst and a header line or marker both ready at ``out_*``
     - The burst goes first. A header line or marker is presented only while no burst is ready, and once
       presented it is held until it is taken.
   * - a packer read and a row write meet on one staging bank
     - The packer read wins and the row waits one cycle in the row FIFO. At full rate the reads start an
       even number of cycles after a tile's last row, so this occurs only when the rows slip.
   * - a ring update during traffic
     - New bases take effect at the next frame boundary of each stream, as stated in Frames and base
       addresses. A stream refuses beats from the third ``clk_core`` edge after the load of a disable,
       and what the top has already taken still reaches the slices (Compositor streams).
       ``clamp_enable`` and ``slice_reset`` act one edge after the load and must be set only while the
       codec is idle (Resets).
   * - ``clamp_enable`` and ``slice_reset`` loaded together
     - The clamps and the slice reset act at the same edge, one cycle after the load.
   * - ``ring_capture`` with ``ring_shift``
     - The capture wins and the shift is lost.
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture``
     - The update registers receive ``sr`` as it was before the edge.
   * - ``ring_update`` during an open transfer, or with a reload request
     - The update is sent by the next transfer, and the core ends with the last update.
   * - a tile index repeated within a frame
     - Both tiles go to the same slice and the same ID, so their writes stay in order. The later tile's
       header byte and sectors are the final ones, and sectors of the earlier tile beyond the later tile's
       size remain in memory.
   * - both base pairs of a stream pointing at one buffer
     - Two frames in flight write the same addresses. Each tile index and header byte belongs to one slice
       and one ID, so the later frame's data is the final one.

Resets
------

Each reset pin is synchronized in its own domain by two flip-flops and one register. The domain is in
reset from the second rising edge of its clock after the pin falls, and leaves reset at the third rising
edge after the pin rises. The first transfer honoured is the one sampled at the fourth edge. The ready
and valid outputs are registers, so they fall at the second edge, and a transfer sampled at that edge is
lost with the rest of the traffic in flight. The slices
follow the core one edge later, because their ``rst_n`` is registered in the top. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - power-on, both pins low
     - Every register of the top holds a known value by the end of reset, by its reset value, by a load
       of zero while the reset is held, or in the input stages by a load of the compositor ports, which
       must be known then. ``sr``, the update registers and the core copy take the
       configuration defaults (codec disabled, streams disabled, clamps on, slices in reset), and the
       slices are reset once their rail is up.
   * - ``rst_core_n`` alone
     - The top's core logic and the six slices are reset. ``cmpK_ready``, ``axiK_awvalid``,
       ``axiK_wvalid`` and ``axiK_bready`` are low, every tile and write in flight is lost, and the frame
       in progress is abandoned. The core copy returns to its defaults, and the status counters and event
       bits in the core are cleared. The ring keeps its registers, and its status shows the reset as
       stated in Status bits. When the core leaves reset it requests a reload, and within 24 ``clk_ring``
       cycles the core copy equals the ring's update registers. After a core reset the compositor starts
       each stream with beat 0 of a tile.
   * - ``rst_ring_n`` alone
     - ``sr``, the update registers and the ring's status registers return to their defaults, and events
       not yet captured are lost. The core keeps its copy, ``clamp_enable`` and ``slice_reset``
       included, and traffic continues. A transfer open at the reset leaves the core with either the old
       or the new word, complete.
   * - ``slice_reset`` set (or ``rst_n`` of one slice)
     - The slices behave as in Slice reset and enable. In the top, ``slice_reset`` and ``clamp_enable``
       must be set only while the codec is idle, once ``idle`` has read 1 with the streams closed
       (Codec-off sequence), because either can cut a burst in flight. With traffic in flight an open
       AXI4 burst and the frame state are not specified, and only a core reset restores a defined state.

``rst_core_n`` is also the reset of the attached AXI4 interconnect, since a core reset drops
``awvalid`` and ``wvalid`` in the middle of a burst. The integration resets both together, or asserts
``rst_core_n`` only once ``idle`` has read 1 with the streams closed.

First cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - access in the first cycle after it ends
   * - ``rst_core_n``
     - A compositor beat is not accepted. ``cmpK_ready`` rises once the reload has arrived with the stream
       active and the slices have finished their header clear, and the beat is then accepted as the first
       beat of frame 0. ``axiK_bready`` rises one cycle after the core leaves reset. A transfer from the
       ring whose request is high in that cycle, or rises in it, is loaded at the third edge after the
       core leaves reset. Whether that transfer or the reload that follows comes first, the core ends
       with the ring's last update.
   * - ``rst_ring_n``
     - A ``ring_shift``, ``ring_update`` or ``ring_capture`` sampled at the fourth edge after the pin rises
       is carried out.
   * - slice ``rst_n``
     - A beat is held by the sender for the header clear and accepted after it.

Codec-off sequence
------------------

The slice rail is switched off and on only through these steps. Each configuration change is a ring
update, and each step waits for the previous one to reach the core.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - entry
     - wait
   * - 1
     - ``codec_enable`` 0, after the last beat of a frame on every stream
     -
   * - 2
     - capture the status until ``idle`` is 1
     - every tile coded, written and answered
   * - 3
     - ``clamp_enable`` 1
     -
   * - 4
     - ``slice_reset`` 1
     -
   * - 5
     - ``VDDC`` switched off
     -

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - exit
     - wait
   * - 1
     - ``VDDC`` restored
     - rail stable
   * - 2
     - ``slice_reset`` kept at 1
     - at least 16 ``clk_core`` cycles with the clock running
   * - 3
     - ``clamp_enable`` 0
     - the slice outputs are at their reset value, zero
   * - 4
     - ``slice_reset`` 0
     - the slices' header clear
   * - 5
     - ``codec_enable`` 1
     - beats are accepted once the clear has finished

The captures of entry step 2 may start right after the update of step 1, because ``idle`` reads 0 until a
snapshot taken after the core's load of that update has reached the ring (Status bits). Steps 3 and 4 of
the entry may be one update, and so may steps 3 and 4 of the exit, because the clamps and the slice reset
act at the same edge and the slice outputs are zero on both sides of it. While the
rail is off the slice outputs are unknown and the clamps hold their top side at 0.

Test mode
---------

While ``test_mode`` is 1 the clamps are open, so every slice chain reaches its top pin, whatever the ring
holds. While ``test_mode`` is 0 the slice scan outputs are clamped, and the data and status outputs are
clamped when ``clamp_enable`` is 1. In the ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns.
