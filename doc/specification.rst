Edelweissa-PTC specification
============================

Edelweissa-PTC is a lossless tile encoder for the display composition path of a GPU. It codes
8x8 RGBA8888 tiles from three compositor streams into palette-and-run, solid or raw form and writes
them to memory through three AXI4 write ports. Six identical encoder slices (``ptc_slice``) do the
coding, two per stream. The top (``ptc_top``) steers tiles to the slices, merges their output onto the
AXI4 ports, holds the configuration in a register ring and controls the power of the slices. The design
targets ASAP7 at 1.06 GHz and is built as two levels: the slice is hardened once and placed six times
inside the top.

This specification refines the architecture plan (Edelweissa-PTC architecture) against the requirements
of the Statement of Work: Edelweissa-PTC. Where the two differ, this specification applies. What is
seen at the ports and in the registers is specified in Edelweissa-PTC interface.

Data flow
---------

A compositor beat carries two 256-bit pixel rows and a tile index. Four beats make a tile. The top takes
each stream into an input stage of two entries at the west edge and sends whole tiles to the even slice (tile
index even) or the odd slice (tile index odd) of the stream's pair. At the end of a frame it sends an
end-of-frame marker to both slices.

Inside the slice a tile passes through these steps:

#. Ingress (``ptc_stage``) accepts a beat into a row FIFO of three entries of two rows each, 6 rows in
   all, when an entry is free. A marker normally takes an entry and a search cycle of its own. When it
   arrives while the last row pair of the frame's last tile is still queued, it rides on that entry
   instead and costs no cycle.
#. The palette search (``ptc_search``) takes one row a cycle from the head of the FIFO, compares its 8
   pixels with the palette, with the previous row and with each other, ranks new colours into the
   palette, and builds the 4-bit indices, the run bits and a literal flag for every new colour or
   escape. Each row is written to a staging bank as it leaves the FIFO.
#. After rows 3 and 7 the search writes the index map of those four rows to the palette store. At the
   end of the tile it hands the counts to the mode selector (``ptc_mode``), which computes the coded
   sizes and picks solid, palette or raw.
#. The packer (``ptc_pack``) reads every row of the tile back from staging and its index map from the
   palette store. The run coder (``ptc_runcode``) turns each row into a row segment, taking the literals
   from the staging row, and the packer packs the segments, or the raw rows, into 256-bit words.
#. An output FIFO of 10 words pairs words into 512-bit beats and presents a tile as one burst on
   consecutive cycles. When the tile's last beat leaves, its header byte goes to the header cache
   (``ptc_hdrcache``). Header lines and end-of-frame markers go out between bursts.

In the top, each AXI4 write merge (``ptc_axi_wr``) takes whole bursts from its two slices, turns each
into one INCR burst at the tile's address, writes header lines to the header buffer and reports a frame
as done once both slices' markers have passed and every earlier write has its response.

Coded tile format
-----------------

Pixel x (0 to 7) of row r (0 to 7) is bits 32x+31 to 32x of the row, and its raster position is
i = 8r + x.

Palette build
~~~~~~~~~~~~~

The palette starts empty and is built in raster order. A pixel equal to palette entry j gets index j.
Any other pixel is appended as a new colour (its index is the old palette size) while the palette holds
fewer than 15 entries, and otherwise becomes an escape with index 15. N is the final palette size (1 to
15) and E the number of escapes. Escapes occur only when N is 15.

Run bit ``run[i]`` is 1 when i > 0, index i equals index i-1 and index i is not 15. Runs therefore
continue across row ends, and an escape never continues a run. A pixel whose run bit is 0 is a run
start, and K is the number of run starts (pixel 0 is always one). Every new colour and every escape is
a run start and carries a 32-bit literal, so there are N + E literals.

Palette stream
~~~~~~~~~~~~~~

The palette form is a bit stream of eight row segments, row 0 first. A row segment contains, in order:

#. the 8 run bits of the row, bit x first;
#. a 4-bit index for each run start of the row, in ascending x;
#. a 32-bit literal for each new colour or escape of the row, in ascending x.

Each index and literal enters the stream least significant bit first. Stream bit j is bit (j mod 256) of
word (j div 256). Bits past the end of the stream are zero. The size
of the stream is

   B = 64 + 4K + 32(N + E) bits,

and its sector count is S_p = ceil(B / 256), a sector being one 32-byte word.

Solid and raw forms
~~~~~~~~~~~~~~~~~~~

A solid tile is one word with the colour in bits 31 to 0 and all other bits zero. A raw tile is eight
words, word r being row r exactly as received.

Mode choice and header byte
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - mode
     - chosen when
     - sectors
     - header byte
   * - solid
     - N = 1 (E is then 0)
     - 1
     - ``0x40``
   * - palette
     - N > 1 and S_p <= 7
     - S_p (1 to 7)
     - ``0x80`` + S_p - 1
   * - raw
     - otherwise
     - 8
     - ``0xC7``

The header byte holds the mode in bits 7 and 6 (01 solid, 10 palette, 11 raw), zero in bits 5 to 3 and
the sector count minus one in bits 2 to 0. A zero byte means that no tile was written.

The workload of the statement of work (Statement of Work: Edelweissa-PTC, Targets) is 15-colour
noise. Such a tile has N = 15, E = 0 and between 15 and 64 run starts, so B lies between 604 and 800
bits. With random indices K is about 60, so most noise tiles take 4 sectors and about one in eight
takes 3, two beats either way.

Addressing
----------

Base addresses are 256-byte aligned. The data base and header base of a stream are the 32-bit ring
fields holding address bits 39 to 8, and every address sum below is taken modulo 2^40.

Tile data
   A tile of S sectors is one INCR burst of ceil(S/2) beats of 64 bytes at
   data base x 256 + tile x 256. The tile slot is 256 bytes, so no burst crosses a 4 KB boundary.
   When S is odd the last beat strobes only its low 32 bytes. The rest of the slot is not written.

Header lines
   Header line L holds the header bytes of tiles 64L to 64L+63, byte (tile mod 64) for each tile, at
   header base x 256 + L x 64, with L = tile >> 6. Each slice writes its own bytes of a line as a
   separate one-beat burst. The even slice owns the even bytes and the odd slice the odd bytes, and a
   write strobes only the bytes that are not zero.

A frame of T tiles therefore needs 256T bytes of data buffer and T bytes (rounded up to 64) of header
buffer. The 20-bit tile index allows up to 256 MB of data per frame.

Rate
----

A stream beat is two rows, a tile is four beats, and a stream feeds two slices. A stream at one beat a
cycle therefore delivers a tile every 4 cycles, which is one tile every 8 cycles for each of its slices.
The search takes one row of P pixels a cycle, so a slice codes one tile every 64/P cycles. With P = 8 the
slice rate equals the stream rate, and every tile kind (solid, palette with or without escapes, raw)
is coded at one tile per 8 cycles while ``out_ready`` is high.

At the slice port a raw tile uses 4 of its 8 cycles on ``out_*``. A header line takes one beat, once per
32 tiles in raster order and at most once per tile when every tile evicts a line, so header lines add no
backlog. The header cache keeps up with one tile per 8 cycles whatever the order of the tiles, also when
every tile evicts a line and in frames of one tile (Header cache). Only a frame end with many valid lines
can hold the next frame's bursts back.

At an AXI4 port two slices share the W channel, and raw tiles from both fill it (8 beats in 8 cycles).
Every 64 tiles of a stream add two one-beat header writes, and while both slices have a write waiting,
their writes take turns on W without an idle cycle (Edelweissa-PTC interface, AXI4 write ports). 64 raw tiles of a stream therefore take
256 + 2 = 258 W cycles, one tile per 8.062 cycles for each slice. Workload tiles use about half of the W
channel and keep the full rate.

.. list-table::
   :header-rows: 1
   :widths: 32 30 19 19

   * - testbench run
     - tiles
     - tile interval (cycles)
     - worst latency (cycles)
   * - slice, ``+test=workload``
     - 300 noise tiles
     - 8.000
     - 18
   * - slice, ``+test=raw``
     - 320 raw tiles
     - 8.000
     - 18
   * - slice, ``+test=pal7``
     - 200 palette tiles of 7 sectors
     - 8.000
     - 19
   * - slice, ``+test=pal6``
     - 200 palette tiles of 6 sectors
     - 8.000
     - 19
   * - slice, ``+test=mix``
     - 366 tiles of every kind, 5 frames
     - 7.992
     - 19
   * - slice, ``+test=frames``
     - the 366 tiles of ``+test=mix``, each a frame of its own, sent once the previous one is done
     -
     - 19
   * - slice, ``+test=frames``
     - 1,024 frames of one tile from ``+test=mix``, sent back to back, 32 in each line slot in turn
     - 7.999
     - 19
   * - slice, ``+test=headers``
     - 160 raw tiles, every one evicting a line, then 40 frames of one tile of every kind
     - 8.000 while tiles evict, 7.923 in frames of one tile
     - 19
   * - slice, ``+test=headers``
     - 1,312 tiles of every kind in one frame: each line slot takes a full line, then one header in
       every word of a second line, which a third line evicts
     - 8.000
     - 19
   * - slice, ``+test=headers``
     - 200 palette tiles of 7 sectors, five idle cycles before every tile
     -
     - 20
   * - slice, ``+test=headers``
     - the tiles of ``+test=mix`` with 0 to 7 idle cycles before every tile, one pass for each gap
     -
     - 20 with five idle cycles, 19 otherwise
   * - slice, ``+test=headers``
     - 1,024 frames of one tile from ``+test=mix``, three idle cycles after every marker
     -
     - 20
   * - slice, ``+test=headers``
     - the tiles of ``+test=mix`` with random input gaps on four seeds, every marker sent alone
     -
     - 20
   * - top, ``+test=workload``
     - noise tiles on all streams
     - 8.000 at the AXI4 ports
     -
   * - top, ``+test=raw``
     - raw tiles on all streams, ``wready`` held high
     - 8.062 at the AXI4 ports
     -

The slice runs measure the mean interval between burst starts after the first 8 tiles of the case, and
``+test=headers`` also over its evicting frame and over its frames of one tile. The top runs take the
middle half of each frame on every slice, at the W channel.

Latency
-------

The specification's latency limit is 20 cycles, counted from the cycle in which a tile's last beat is
accepted at ``in_*`` to the cycle in which its last beat is transferred at ``out_*``, with ``out_ready``
held high. The derivation below is for P = 8. A is the cycle in which the tile's last beat is accepted,
L the cycle in which its row 7 leaves the row FIFO, and S the cycle of its first staging read.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - step
     - cycles
     - derivation
   * - A to L
     - at most 5
     - A beat is accepted only while a FIFO entry is free, so at most two entries (rows 2 to 5) wait
       ahead of the last one. From A on, the tile's rows leave one a cycle without waiting for a staging
       bank (below).
   * - L to S
     - 2, at most 3
     - The packer reads the index map of rows 0 to 3 at L + 1 and starts at L + 2. A start is held in any
       cycle in which an even row is written to staging, so the start slips to L + 3 when the next tile's
       row 0 reaches the head of the FIFO exactly at L + 2.
   * - S to the read of row 7
     - 7
     - Eight staging reads, one a cycle. While ``out_ready`` is high neither the start nor a read waits
       for room in the output FIFO (Output FIFO).
   * - read of row 7 to the last beat handed on
     - 3, at most 4
     - Row 7 is built in the next cycle and merged into the output FIFO in the one after, and the last
       beat goes to the output register in the cycle after the merge. A burst runs on consecutive cycles,
       so when row 7 completes words of both of the tile's last two beats, the next-to-last beat leaves
       in the cycle after the merge and the last beat a cycle later. A third word of row 7 is written a
       cycle after the merge and always lies in the last beat, so it adds nothing more.
   * - output register
     - 1
     - The beat is transferred at ``out_*`` in the next cycle.
   * - total
     - 18, at most 20
     -

Row 7 completes a word of the next-to-last beat when rows 0 to 6 complete fewer words than the beats
before the last one hold: at most 5 words of a 7-sector tile, at most 3 of a 5- or 6-sector tile and at
most 1 of a 3- or 4-sector tile. Raw tiles and palette tiles of one beat never do. A solid tile's burst
follows its row 0, and the tile takes 13 cycles at most.

The worst case of 20 cycles needs the three slow steps together:

#. Four rows wait in the FIFO at A. This is the case whenever the tile's four beats are accepted on
   consecutive cycles.
#. Row 7 completes words of the tile's last two beats, as in most 7-sector palette tiles.
#. The next tile's row 0 reaches the head of the FIFO at L + 2. With the tile's beats on consecutive
   cycles, this is the case when the next tile's first beat is accepted exactly 6 cycles after the
   tile's last beat. Between them there are either five idle cycles, or a marker that rides on the tile's
   last entry followed by three idle cycles (the full FIFO holds the marker back for one cycle). A marker
   with an entry of its own keeps the next tile's row 0 back until the tile has started, so it never
   causes the slip.

The limit is therefore met with no margin. No other input gives more while ``out_ready`` is high, for
these reasons:

* A to L. The rows still queued at A and the two rows of the last beat leave on consecutive cycles. A
  packer read of the tile before meets the head row's bank only if reads and row writes are in phase. A
  start is held while an even row is written, so reads begin in opposite phase to the rows behind them,
  a row that waits once puts the two in opposite phase, and the eight reads of a tile follow each other
  without a gap. With four rows queued, row 2 at the head at A follows row 1, which left at A - 1, or it
  waited at A - 1 itself, so it does not wait at A either.
* L to S. The even-row write holds a start for one cycle only, because the next head row is odd. Apart
  from that, a start waits only for the cycle after the previous tile's read of row 7. Where the previous
  tile's reads overlap L, they run in opposite phase to this tile's row 7, so they began an even number
  of cycles before L. A read of row 7 after L + 1 therefore means that they began at most 4 cycles before
  L, so that tile started 4 or more cycles after its own row 7, which in turn needs the same of the tile
  before it. From an idle slice no tile does, so no start comes later than L + 3. The packer's queue of
  bursts never fills while ``out_ready`` is high, since a tile leaves it with its last beat and tiles start
  at least 8 cycles apart.
* Read of row 7 to the last beat. A burst starts once its words are sure to arrive before their beats
  (Output FIFO). The previous tile's last beat is handed on at most 11 cycles after that tile's start,
  so only a solid tile, whose burst may start 3 cycles after its own start, can wait for it.

With ``out_ready`` low the limit does not apply. The one input that exceeds it with ``out_ready`` high is
a frame end with many valid lines in the header cache, which holds the next frame's bursts back (Header
cache).

``+test=headers`` runs the worst case in three forms. Five idle cycles before every tile of
``slice_pal7`` put 198 of its 200 tiles at exactly 20 cycles. Of the other two, one has rows 0 to 6 that
complete 6 words, and the last has no tile behind it. The tiles of ``slice_mix`` run once for each gap
from 0 to 7 idle cycles before every tile. With five idle cycles 47 tiles reach 20 cycles, which are the
tiles of the second condition with a tile right behind them, and every other gap gives 19 at most. The
1,024 frames of one tile of ``+test=frames``, with three idle cycles after every marker, put 133 tiles at
20 cycles. Random gaps on four seeds give 20 at most. ``make test-slice-checks`` also asserts the bounds
of the first three steps inside the slice, in every cycle of its slice runs in which ``out_ready`` has
been high since reset: row 7 at most 5 cycles after the last beat, the first staging read at most 3
cycles after row 7, and no gap between the reads.

At full rate the next tile's rows are written from L + 1 on, one a cycle and alternating banks, so
ingress writes bank 0 at odd offsets from L and bank 1 at even offsets. The packer reads row m in cycle
L + 2 + m, from bank m mod 2, which is the other bank. Were the reads to start at an odd offset while
rows keep this phase, every read would meet a write on the same bank, the read would win, the row would
wait, and a run of raw tiles would take 9 cycles a tile. The hold of a start during an even-row write
keeps the reads in opposite phase to the writes whatever the gaps in the input.

The row FIFO holds exactly 6 rows. A deeper FIFO would let more rows queue ahead of a tile's last beat
and add a cycle of latency for each further row.

In the top the write merge raises a slice's ``out_ready`` only in the cycle after its grant, and grants a
slice's next transfer only in the cycle after the last beat of its previous one, so every burst, header
line and marker waits one cycle at ``out_*``. This counts as back-pressure. From a tile's last compositor
beat to its last W beat the top adds at least 3 cycles to the slice's latency (input stage, grant, W
buffer), 4 on stream 2, with ``awready`` and ``wready`` high, the other slice of the pair not writing and
the slice taking the tile's last beat as soon as it is offered. It adds exactly that when no earlier
transfer of the same slice is still delayed by its own grant. Earlier transfers that are, such as a header
line or marker of the same slice that goes first, add further cycles, and where the transfers of a slice
fill ``out_*``, as in a run of frames of one tile, the delay reaches the slice's input.

Slice units
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - unit
     - module
     - function
   * - ingress and staging
     - ``ptc_stage``
     - row FIFO of three two-row entries, markers riding on a tile's last entry, staging writes, packer
       re-reads
   * - palette search
     - ``ptc_search``
     - palette and row compares, ranking, indices, run bits, literal flags, sizes per row, index map
   * - mode selector
     - ``ptc_mode``
     - coded sizes, mode choice, header byte, words per row, queue of 4 decided tiles and markers
   * - run coder and packer
     - ``ptc_runcode``, ``ptc_pack``
     - row segments with their literals, 256-bit words, output FIFO of 10 words, bursts, header events
   * - header cache
     - ``ptc_hdrcache``
     - event queue of 16 entries, header bytes into lines, write-back, clear after reset
   * - control and wrappers
     - ``ptc_slice``, ``ptc_sram_64x256``, ``ptc_sram_256x32``, ``ptc_clkgate``
     - output port selection, idle status, SRAM and clock-gate wrappers

Palette loop
~~~~~~~~~~~~

The palette loop sets the slice's critical path. Of the two structures that the plan allows, the search
uses the compare against the previous row. Row r is compared with row r-1's pixels and with the palette
as it stood after row r-2, so that only the colour count and the previous row's indices close a loop
within one cycle. A pixel that matches the previous row takes that pixel's index, one that matches the
palette takes the entry's index, and the new colours of the row are ranked from the colour count. Rows 0
and 1 of a tile use only the row compares. After placement (``make slice-place``) the worst setup
slack at the slow corner is -83.8 ps and the worst hold slack at the fast corner -7.8 ps, both before
clock tree synthesis, so timing is not yet closed.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 10 words. Each tile starts on an even word, so a tile of S sectors takes 2
ceil(S/2) word slots. The packer reserves a row's words when it issues the row's staging read, and a read
waits while the FIFO cannot take them. Until a tile's mode is known, its row 0 reserves one word and its
row 1 two. A burst starts once its remaining words are sure to be written before their beats, and the
mode selector gives, for each tile, the number of issued rows after which this holds.

The reservations are kept in a 4-bit count of committed words. It holds the words reserved by issued
rows that have not been merged yet, plus the slots in use, which are the words written and the odd slots
skipped, less two for every beat sent. When a row is merged, its reservation is replaced by the slots it
fills. A read is issued only while the count plus the row's words stays at most 10. The count therefore
never falls below the slots in use, and the slots in use never exceed 10.

A solid tile is the one case in which a row fills more than it reserved. Its row 0 fills two slots, its
word and the skipped odd slot, against one reserved, so its merge adds one to the count, and its row 1
fills none and returns its two words a cycle later. Between the two merges the count can reach 11, which
its four bits hold. ``make test-slice-checks`` asserts both bounds in every cycle of its slice runs.

The depth comes from 7-sector palette tiles at one tile per 8 cycles. Such a tile takes 8 slots, and its
burst can wait for the tile's last row while the next tile, 8 cycles behind, already reserves words for
its first rows. Ten words let both go on, so 6- and 7-sector tiles keep the full rate.

A tile's header byte is passed to the header cache when the tile's last beat leaves the slice, and a
burst starts only while the header cache's event queue has room for it. Bursts have priority over header
lines and markers on ``out_*`` (Edelweissa-PTC interface, Concurrent requests).

Memories
--------

Every memory is a single-port fakeram7 macro behind a wrapper (ports ``clk``, ``ce``, ``we``, ``addr``,
``wdata``, ``rdata``), with one access a cycle and read data in the cycle after the address. Each slice
holds four macros, 24 in all.

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - instance
     - macro
     - contents and address
     - accesses per tile at P = 8
   * - staging bank 0
     - ``fakeram7_64x256``
     - even rows, row r of tile slot n at n x 4 + r/2, 16 slots
     - 4 writes, 4 reads
   * - staging bank 1
     - ``fakeram7_64x256``
     - odd rows, same addresses
     - 4 writes, 4 reads
   * - palette store
     - ``fakeram7_64x256``
     - index map of tile slot n, rows 0 to 3 in word 2n and rows 4 to 7 in word 2n + 1, 16 slots
     - 2 writes, 2 reads
   * - header cache
     - ``fakeram7_256x32``
     - 32 line slots of 8 words, 4 header bytes a word, byte h of slot s at word s x 8 + h/4
     - 1 write, and 1 read when the word was written before, plus 1 read per written word of a line
       written back

Every tile, whatever its mode, is read back from staging, because raw rows and all literals (new colours
and escapes) come from there. Staging keeps a tile's rows until the packer has read them. Packer reads
have priority over staging writes, and a row whose bank is busy waits one cycle in the row FIFO. Row 0 of a
tile leaves the row FIFO only while fewer than two tiles wait for the packer, so every staging read is of one
of the three slots behind the slot being written, and 16 slots leave room. A slot is never written while the
slot eight away still holds rows to be read. ``make prove-staging`` proves the rule of three slots on the
staging and packer logic with every other input free, and ``make prove-staging-bad`` shows that a rule of
two slots fails.

The palette store holds no palette. The palette is carried in the literals, so the store keeps only the
index map. Row r of a tile takes bits 56(r mod 4) + 55 to 56(r mod 4) of its word, and bits 255 to 224
are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of a row
     - content
   * - 31 to 0
     - index of pixel x in bits 4x+3 to 4x
   * - 39 to 32
     - run bits
   * - 47 to 40
     - literal flags (new colour or escape)
   * - 51 to 48
     - number of run starts
   * - 55 to 52
     - number of literals

Packer reads of the palette store have priority over the search's writes, and a write waits in the search
until the store is free. The map of rows 4 to 7 is written at L + 3 and read at L + 5 at the earliest, so
a write may wait one cycle, never two. Two cycles would meet the read at L + 5, which wins, and the
packer would take the slot's previous map. The packer reads the store at most once in four cycles, the
first map word when it primes a tile and the second with the issue of row 3, so a write waits at most
one cycle. ``make test-slice-checks`` asserts in every cycle of its slice runs that no map write waits two
cycles and that the packer never reads a word whose write still waits.

Header cache
~~~~~~~~~~~~

The header SRAM has no write mask, so a header byte is written by read-modify-write. Each line slot
keeps, besides its valid bit, line tag, frame bit and count, a written flag for each of its 8 words. The
flags are cleared whenever the line is written back. A word whose flag is clear is taken as zero: a byte
for it is written without a read, and a write-back reads only the flagged words and sends zero for the
others. Lines are therefore not cleared in the SRAM after write-back, and no unwritten byte is ever sent.
After reset the slice still clears all 256 words, one a cycle, before it accepts input, so the SRAM holds
no unknown word after the rail returns, although such a word would not be read.

At an end-of-frame marker the header cache writes back every valid line of the marker's frame, lowest
slot first, and then sends the marker.

A write-back reads only the flagged words of the line, lowest first, one a cycle. The next word is
chosen from the flags a cycle ahead, so that no priority encoder lies in front of the SRAM address. The
line buffer is cleared in the first read cycle and takes each word in the cycle after its read, so the
unwritten bytes leave as zero. With w written words in a line, the cache spends these cycles on an event
while ``out_*`` is free:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - event
     - cycles
     - steps
   * - header byte into an unwritten word
     - 2
     - decision, write
   * - header byte into a written word
     - 3
     - decision, read, write
   * - header byte that evicts a line
     - 5 + w
     - decision, w reads, capture, send, then the byte's 2
   * - header byte that completes a line
     - 13
     - the byte's 3, then 8 reads, capture, send
   * - end-of-frame marker
     - 1 + (4 + w) per valid line
     - per line selection, start, w reads, capture, send, then the marker

A header beat waits while a burst is presented. A tile that evicts a line of one written word takes 6
cycles and a frame of one tile takes 8, so the cache keeps the full rate in both cases. The event queue
of 16 entries holds the events that wait, and a burst starts only while the queue has room. A frame end
takes 4 + w cycles for each valid line, and a frame can leave all 32 slots valid. When the next frame
follows at full rate, its events fill the queue once the frame end, with its waits for ``out_*``, takes
more than about 16 tile periods. The next frame's bursts then wait, and while the input stays full its
tiles stay above the latency limit until a gap in the input lets the slice drain. With lines of one
written word and raw tiles after the frame end, which leave the fewest free cycles on ``out_*``, this
happens from about 20 valid lines on. In raster order only the frame's last line is still
valid at its end, so the condition arises only in other tile orders.

The fakeram7 Liberty models are characterized at one typical point (0.7 V, 25 C) and are used at every
corner, so all SRAM timing and power figures are estimates.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - unit
     - module, instances
     - function
   * - stream ingress and steering
     - ``ptc_steer``, ``u_steer0`` to ``u_steer2``, ``ptc_register_slice``
     - input stage of two entries at the west edge, a second one mid-way on stream 2, parity
       steering, markers, frame bit, base pairs
   * - AXI4 write merge
     - ``ptc_axi_wr``, ``u_axi0`` to ``u_axi2``
     - registered slice heads and ready, whole-burst round robin, addresses and strobes, three-entry AW
       queue, three-entry W buffer in eight lanes, registered responses, outstanding counts, frame done
   * - configuration ring
     - ``ptc_ring``, ``u_ring``, ``ptc_config``, ``u_config``
     - shift, update and capture registers on ``clk_ring``, core copy of the configuration and status
       snapshots on ``clk_core``, both crossings, the ring's view of the core reset
   * - power control and clamps
     - ``ptc_pwrctl``, ``u_pwrctl``, ``ptc_clamp``
     - stream active flags, clamp enable copies, slice reset and slice enable in registers of each
       slice's own, one clamp gate on every slice output
   * - resets and synchronizers
     - ``ptc_rst_sync``, ``ptc_sync``
     - reset synchronizers of both domains, two-flop synchronizers of the crossings

The compositor and AXI4 ports are registered at the top's edge. Every output comes from a flip-flop, and
every input reaches one through at most a few gates. The input stage of a stream holds two entries of
533 bits (data, tile and end of frame) with a full flag each, a write pointer and a read pointer. An
entry loads the port in every cycle in which it is free, since its clock gate is enabled by its own full
flag. A taken beat only sets that flag and moves the write pointer, and a beat that leaves clears it and
moves the read pointer. The stage shows the entry at the read pointer through 2:1 multiplexers, and each
64 bits have their own copy of the read pointer, nine in all, with a tenth for the valid flag and the
steering. ``cmpK_ready`` is a flip-flop, set when the entry that the next beat takes is free after the
current cycle, so two entries take one beat a cycle. Stream 2 crosses the whole die and passes a second
stage of the same kind mid-way, whose ready towards the input stage is also a flip-flop.

In this way ``cmpK_valid`` and the slices' ``in_ready`` reach only the D inputs of a few control
flip-flops (full flags, pointers, ``cmpK_ready`` and the steering state), and no port, slice output or net that crosses the spine drives a clock-gate enable or a
select of more than 64 bits in the same cycle. The base pairs follow the same rule. The pair of the next
frame loads the ring's core copy in every cycle while that frame waits for its first beat and the pair is
free, and holds from that beat on, so it keeps the values of the cycle in which the first beat is taken.
A stream opens one cycle after both of its slices have shown ``in_ready`` since the stream last became
active, so that no beat waits in the top during the slices' header clear.

In the AXI4 write merge the head fields of each slice (kind, frame, beats, half flag, base, offset and the
non-zero flags of a header line) are registered every cycle, and ``out_ready`` is a flip-flop. A grant
uses the live ``out_valid``, and the burst's first beat is taken in the next cycle. The burst's AW is
written into a queue of three entries in the cycle after the grant. A grant needs a free AW entry
whatever ``awready`` does, which is the case when the full entries plus an AW written in this cycle
number at most two. Two one-beat writes in a row then still leave no idle W cycle.

W beats pass a buffer of three entries with one-hot write and read pointers. A beat is written into the
entry at the write pointer, and the port shows the entry at the read pointer through a 3:1 multiplexer.
``out_ready`` is raised for the next cycle when the full entries plus this cycle's push number at most
two. It has no ``wready`` term, so a beat it admits always finds a free entry, and with ``wready`` high
one beat a cycle passes without a gap.

The first beat of a write is not shown on W before its AW is shown. The merge counts the writes whose
AW has been shown and whose first beat has not, and the beat at the head of the buffer is shown when
that count, with an AW shown for the first time in the same cycle, is not zero. A slave that waits for
``wvalid`` before it raises ``awready`` therefore never stalls the port.

The AXI4 inputs arrive late in the cycle at pins up to a slice's height away from the merge. The merge
therefore prepares every next state that depends on them from registered state alone, once for each
value of the inputs, and the inputs only select among the prepared states in front of the flip-flops.
The selects are library cells (inverters and AO22 gates), because synthesis is given no input delays
and would otherwise fold the inputs back into the logic of the cases. A flip-flop that resets to one
takes the reset on the third input of an AO221 select, so an unknown ready during reset does not reach
it. The table lists what each input reaches.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - input
     - flip-flops of port K
     - gates in front of them
   * - ``awready``
     - AW read pointer (3), AW valid flags (3), ``awvalid``
     - inverter, AO22 or AO221
   * - ``awready``, ``wready``
     - ``wvalid``, count of shown writes (3)
     - ``awready``: inverter, AO22; ``wready``: inverter, two AO22
   * - ``wready``
     - read pointer (3), valid flags (3), read pointer copy of each lane (8 x 3)
     - inverter (one in each lane), AO22 or AO221
   * - ``wready``
     - tile counter flag
     - one AND gate
   * - ``bvalid``, ``bid``, ``bresp``
     - response valid, ID and error flags
     - one gate

``wvalid`` and the count depend on both ready inputs, so ``wready`` selects within each pair of cases
and ``awready`` selects between the two results at the flip-flops.

The W buffer is split into lanes, each a contiguous block of port bits whose pins sit together on the
south edge, and the pin placement deals the AXI4 pins of a port in these blocks, lanes 0 to 3, then the
control lane, then lanes 4 to 7, west to east. The control lane's pins sit among the port's AW and B pins,
because ``awready`` also reaches ``wvalid``, and in the middle of the port, so that the far lanes stand
half a port from it. Every lane holds its own
registers for the owner select (which slice of the pair, tile or header data), the strobe of a full beat,
the three entry write enables and a copy of the read pointer with its own ``wready`` select cells, all
loaded in the same cycle from the same next-state logic. No select or enable net therefore leaves its
lane, and each entry of a lane has its own clock gate, enabled by that lane's register. Synthesis keeps
the copies.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - lane
     - port bits
     - registers of the lane
   * - 0 to 7 (lane i)
     - ``wdata[64i+63:64i]``, ``wstrb[8i+7:8i]``
     - owner select (4), full strobe (1), entry write enables (3), read pointer copy (3), three entries
       of 72 bits, three clock gates
   * - control
     - ``wvalid``, ``wlast``, ``wready``
     - read and write pointers, valid flags, ``wlast``, tile and first-beat flags of each entry, AW
       count of shown writes

The AW queue (``awid``, ``awaddr``, ``awlen``, 49 bits) is narrower than 64 bits and has one read
pointer. Its outputs come from its entries through a 3:1 multiplexer selected by that pointer.

``bready`` is a flip-flop.

A stream's active flag is a register of ``ptc_pwrctl``, set while the core copy holds ``codec_enable``
and the stream's enable and not ``slice_reset``, and it acts only on the ready of the stream's input
stage. Each slice's ``cfg_enable`` follows only the core reset (Clocks, resets and modes), so a disable
closes a stream only at ``cmpK_ready``, and the beats in its input stage and leg buffer and its
end-of-frame marker still reach the slices.

The codec idle flag is a register of ``ptc_top``, the AND of the core's reset copy, every slice's
``sts_idle`` behind its clamp, every steering unit's idle and every write merge's idle. The slices'
``sts_idle`` is registered once in the top, and so is the steering's idle, so a beat that passes from the
steering into an idle slice is seen by one of the two in every cycle. The merge's idle is taken from its
registers directly.

``ptc_ring`` keeps the status in registers of its own, the event bits ORed in until a capture and the
counts and idle replaced by each snapshot. From a ``ring_update`` or the start of a reload, the idle bit
that the ring shows is held at 0 until the second snapshot loaded after the ring saw the core's
acknowledge of that transfer. The first may have been taken before the core's load, and the core takes
the second only after the ring acknowledged the first, so after the load. The core's reset copy reaches
``clk_ring`` through a two-flop synchronizer. While the synchronized copy is low the counts and idle are
held at 0 and no snapshot is loaded, and the event bits stay until a capture.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - ``func``
     - ``codec_off``
     - ``shift``
   * - ``clk_core``
     - 0.943 ns (1.06 GHz)
     - 0.943 ns
     - 10.0 ns
   * - ``clk_ring``
     - 5.0 ns, asynchronous
     - 5.0 ns, asynchronous
     - 10.0 ns

``clk_core`` clocks the slices and the top's core logic. ``clk_ring`` clocks only the ring. The two are
asynchronous and meet only in two-flop synchronizers (``ptc_sync``) that carry the four-phase request and
acknowledge of each crossing and the core's reset copy into the ring. The configuration word and the
status snapshot cross as held buses qualified by their request, stable from the request's rise until the
acknowledge returns. Paths between the clocks are therefore bounded by a maximum delay of one ``clk_core``
period without a hold check, rather than cut, so that the skew of a held bus stays below the synchronizer
delay.

Setup uncertainty is 30 ps and hold uncertainty 10 ps. Setup is closed at SS, 0.63 V, 100 C, and hold at
SS and FF, both with 5% OCV. The ``codec_off`` mode holds the clamp enable at 1 by case analysis, and
``shift`` holds ``scan_en`` and ``test_mode`` at 1.

Port budgets (Statement of Work: Edelweissa-PTC, Targets) are 380 ps for the compositor streams,
470 ps for the AXI4 ports and 2.25 ns for the ring. Paths across the slice boundary are checked by the
flat timing script across the hierarchy.

Each of ``rst_core_n`` and ``rst_ring_n`` is asserted asynchronously into a reset synchronizer
(``ptc_rst_sync``). Its two flip-flops are cleared at once, and a third stage of plain flip-flops drives
the synchronous resets of the domain, so both assertion and release are timed to the clock. All other
flip-flops use synchronous reset.

In the core the third stage is held in 29 copies, one for each placed cluster of the top. Every copy
loads the second stage at the same edge, so all clusters enter and leave reset in the same cycle. Each
copy drives at most 300 loads and must be placed within about 60 um of them, so no reset net crosses the
spine or spans a stream. A load is a pin on the copy's net or on a buffer or inverter of it. Synthesis keeps
every copy, because each is a register of its own block with the keep attribute, and
``make check-reset-fanout`` lists the copies of the synthesized netlist with the cluster and the loads of
each.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - copy
     - cluster
     - registers reset
   * - 0
     - ring core side
     - ``u_config`` except the stream fields, the codec idle flag, the stream active flags of
       ``u_pwrctl``
   * - 1 to 3
     - input buffer of stream K
     - ``u_steerK.u_input``
   * - 4
     - second buffer of stream 2
     - ``u_steer2.g_long.u_leg``
   * - 5 to 7
     - steering of stream K
     - the rest of ``u_steerK`` (``rst_n``)
   * - 8 to 10
     - write merge of port K
     - ``u_axiK`` except the W buffer and the head registers (``rst_n``)
   * - 11 to 13
     - W buffer of port K
     - entries, pointers and select copies of ``u_axiK`` (``w_rst_n``)
   * - 14 to 19
     - clamp bank of slice s
     - the clamp enable copies, ``rst_n`` and ``cfg_enable`` of slice s
   * - 20 to 22
     - configuration of stream K
     - the enable and base addresses of stream K in ``u_config``, placed with the stream's base pairs
   * - 23 to 28
     - head registers of slice s in the write merge of port K (copy 23 + 2K + s)
     - the head fields and header strobes of that slice in ``u_axiK`` (``head_rst_n``), which stand by
       their own slice

While its copy is asserted, a cluster holds the ready and valid signals at its ports low, so it neither
offers nor accepts a transfer. The core is in reset from the second rising edge of ``clk_core`` after
``rst_core_n`` falls, because the copies fall at the first. It leaves reset at the third edge after the
pin rises, when the copies rise, so the first edge at which its registers load is the fourth. Each slice's
``rst_n`` and ``cfg_enable`` are registers of its clamp bank. ``rst_n`` is low while the bank's copy is
asserted or the core copy of ``slice_reset`` is 1, and ``cfg_enable`` is low only while the bank's copy is
asserted, so the slices follow the core one edge later. After a core reset ``slice_reset`` is 1 by default
until the reload from the ring, which keeps the slices in reset until then. What each reset does at the
ports is specified in the interface specification.

Power intent
------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - supply
     - feeds
     - switching
   * - ``VDD``
     - top logic, clamps, ring
     - always on
   * - ``VDDC``
     - the six slices
     - switched off by the package regulator while the panels self-refresh
   * - ``VSS``
     - both
     - common ground

The slices form one domain on ``VDDC``, the top a second domain on ``VDD`` at the same voltage. There are
no on-chip power switches and no retention. The isolation is built from ordinary gates in the always-on
logic. ``ptc_clamp`` puts an AND gate to 0 on every slice output (546 per slice, 3,276 in all). The clamp
enable of a slice is held in ten equal registers, so that no enable net crosses the whole bank. Each of
the first nine drives the 60 gates of a contiguous range of the 540 data and status outputs, and the
tenth drives only the ``in_ready`` and ``out_valid`` clamps, which start the handshake paths. Each
slice's gates are placed in the spine rows nearest its port edge, every gate at the x of the pin it
clamps. Every clamp enable copy is placed in the middle of the gates that it drives, and the slice's
reset and enable registers in the middle of the bank. A slice's data and status outputs are clamped
while ``test_mode`` is 0 and their clamp enable copy is 1. Every copy is 1 while the core copy of
``clamp_enable`` is 1 and also while the reset copy of its clamp bank is asserted. Synthesis keeps the
ten copies of each slice apart, for the same reason as the reset copies, and ``make check-clamps`` traces
every clamp gate's enable to one copy of its own slice.

All copies of all six slices load the core copy of ``clamp_enable`` at the same edge, the first after the
core loads the word, and the slice ``rst_n`` registers load ``slice_reset`` at that edge too. A step of
the codec-off sequence therefore acts at the clamp gates and the slice reset pins one ``clk_core`` cycle
after the core copy changes, which is within two ``clk_ring`` cycles and one ``clk_core`` cycle after the
``clk_ring`` edge that samples its ``ring_update``. Scan outputs are clamped
whenever ``test_mode`` is 0, because the end of a chain can hold an unknown value from an SRAM output.
Top outputs into the slices need no isolation.

The UPF declares the two domains and their supplies, and declares the clamp gates as isolation
strategies with clamp value 0 and location in the parent. Every clamp enable copy has a strategy of its
own, ten for each slice, which lists exactly the output bits of its gates and names the copy's enable
as it reaches them in the netlist (``g_clamp[s].u_clamp.pass[k]``, active low). One more strategy holds
the scan outputs of all six slices.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - copy k
     - slice outputs clamped
   * - 0
     - ``sts_idle``, ``out_last``, ``out_half``, ``out_beats``, ``out_frame``, ``out_index``,
       ``out_kind``, ``out_data[31:0]``
   * - 1 to 8
     - ``out_data[60k+31:60k-28]``
   * - 9
     - ``out_valid``, ``in_ready``

The slices carry their own ``VDDC`` and ``VSS`` grid up to M6 with pins on M6. The rail is switched only
by the codec-off sequence of the interface specification.

Scan
----

Scan uses mux-D scan flip-flops (SDFH, inverting output) swapped in after synthesis and stitched in
placement order. A chain never crosses the ``VDD``/``VDDC`` boundary or mixes clocks. The flip-flops
of each reset synchronizer stay plain, with every copy of the core's third stage, so that a reset reaches
its domain without passing a scan multiplexer. Every other flip-flop is a scan flip-flop, 9,820 in each slice of the frozen RTL
(``make slice-scan``) and 10,134 in the top (``make top-scan``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chains
     - clock
     - top pins
     - level
   * - 4 per slice, 24 in all
     - ``clk_core``
     - ``scan_in[4s+c]``, ``scan_out[4s+c]``
     - slice s, chain c
   * - 4
     - ``clk_core``
     - ``scan_in[27:24]``, ``scan_out[27:24]``
     - top core logic
   * - 1
     - ``clk_ring``
     - ``scan_in[28]``, ``scan_out[28]``
     - ring

Slice chains go straight from the top pins to the slice ports and back through the scan clamp. Clock gates
are ICG cells from Yosys clock gating behind ``ptc_clkgate``, with the test enable driven by ``scan_en``.
In ``shift`` mode ``test_mode`` is 1, so the clamps are open and every slice chain reaches its top pin.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle sized from its synthesized area at 53% starting utilization. The floorplan step
first removes the mapper's fanout buffers, which placement replaces where they are needed, and counts
6,981.6 um2 of standard cells. The macros need

   3 x 33.25 x 46.8 + 8.36 x 42.0 = 3 x 1,556.1 + 351.1 = 5,019.4 um2.

The core is therefore

   (6,981.6 + 5,019.4) / 0.53 = 22,643 um2.

It keeps the plan's aspect ratio of 150 to 116, so that the height takes the two staging banks stacked on
the west edge (2 x 46.8 um and a halo of 2.16 um) with a channel of about 36 um along the port edge.
Rounded to the site and row grid the core is 171.126 x 132.300 um, and with a margin of 1.08 um on each
side the die is 173.286 x 134.460 um (``make slice-floorplan``). After placement and repair the
utilization is 57.5% (``make slice-place``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - macro
     - place
     - lower-left corner (um)
     - orientation
   * - staging bank 0
     - west edge, top
     - (1.080, 86.544)
     - MY, so that the pins, on the macro's west edge in its LEF, face the core
   * - staging bank 1
     - west edge, below bank 0
     - (1.080, 37.584)
     - MY
   * - palette store
     - east edge, top
     - (138.956, 86.544)
     - R0, pins facing west toward the packer and output port
   * - header cache
     - east edge, below the palette store
     - (163.846, 42.384)
     - R0

The search array sits between the macro columns. The slice ports are on the south edge on M5, ``in_*``
on the west half, ``out_*`` on the east half, and ``clk_core`` at the centre within a span of 12 um that
holds the other control and scan pins. The slice has 544 input and 546 output pins. At every second M5
track (0.096 um) the 536 ``in_*`` and the 541 ``out_*`` pins each need about 52 um of a half edge of
about 80 um.

Top
~~~

The top is an L. Its bounding box has the north-east quarter cut out for the display engine's output
stage, with a full blockage on every layer and no rows, pins or bumps there. A horizontal spine of top
logic runs the full width at the waist. Two slices sit above it in the north-west quarter in orientation
R0 and four below it along the south edge in orientation MX, so that every slice's port edge faces the
spine.

The spine height is set by the compositor pins on the west edge. Each stream has 535 signal pins
(512 data, 20 tile, valid, ready and end of frame), 1,605 in all, plus ``clk_core`` and ``rst_core_n``.
They are placed on M4 and M6 at every second track. The ASAP7 technology LEF gives an M4 pitch of
0.048 um and an M6 pitch of 0.064 um, so the edge holds

   1 / 0.096 + 1 / 0.128 = 10.42 + 7.81 = 18.23 pins per um,

and 1,607 pins take 88.16 um. With 1 um of margin at each end, rounded up to the 0.27 um row height, the
spine is 90.18 um tall in the west half and 45.09 um under the notch. There it holds about 940 M4,
700 M6 and 1,150 M2 tracks, less the power grid's straps and cuts. That part of the spine carries more
than stream 2's 535 wires to the leg. The leg stands over the in_data pins of ``u_slice4`` and feeds
both lower-right slices, and each of the two slices' outputs reaches all eight W lanes of port 2, which
span both slices. At least 1,050 wires therefore cross the gap between ``u_slice4`` and ``u_slice5``:
the leg's bus to ``u_slice5`` and one of the two sources of every W bit. The placed top of top-exp-16 has
1,448 nets across that gap and at most 1,554 across any cut under the notch, repeaters and local nets
included. With the leg centred between the two slices (top-exp-13), 2,338 nets crossed the spine 20 um
west of the gap, more than its horizontal tracks.

The input stages of streams 0 and 1 are fenced at the west edge, each along the in_data pins of the
nearer slice that it feeds (``u_slice0`` and ``u_slice2``, x = 10.4 to 87.4 um): 85 um wide and as tall
as a fill of 0.35 needs, 17.6 um for a stage's 2,729 cells, one band below the north clamp bank and one
above port 0's W lanes. The 33 um between the two bands stay free for stream 2's inputs, which cross to
that stream's stage beside the leg. Stream 2's stage is not fenced at the edge, since the leg's
``in_ready`` reaches its full flag in the same cycle.

The W lanes are fenced at the spine's south edge above the clamp banks, each over its own pins and as
tall as a fill of 0.35 needs (60 to 72 rows, 16 to 19 um). Like the input stages, each lane's cells are drawn
into its region by rank in x and in y after global placement, so that the placer's clumps do not survive
as 5 um columns of registers at 90% or more of the area; the detailed router's markers follow such bins.

The timing-driven global placement runs with a hard blockage over each of these fences (lanes, leg and input
bands), so that it spreads the rest of the spine's logic outside them rather than leaving it where the fences
then stand. Before each legalization in the placement stage, a cell that stands inside a fence other than its
own, or over a slice, is set beside the nearer edge of what it stands in, in 5 um columns at a quarter of the
area: most such cells are repeaters that the electrical repair puts on wires along a slice's port edge (the
leg's bus to ``u_slice5`` among them), and legalization alone packed them into the first free rows at up to
101%. The input buffers of the west pins are laid out along their rows from the core's edge at 0.3 of the
area, since at their pins they filled the first 6 um of the edge.

The box follows from the slice's own size, w x h = 173.286 x 134.460 um, with gaps of 10 um between
slices, margins of 7 um at the west and east edges and 4 um at the south and north edges:

   width  = 2 x 7 + 4w + 3 x 10 = 737.1 um, rounded up to 737.424 um,

   height = 2 x 4 + 2h + 90.18 = 367.1 um, rounded up to 367.200 um.

Margins and gaps are rounded up to the site grid, the slice corners to the placement grid and the outline
to four sites and to whole rows (``make top-floorplan``). The notch starts at x = 368.667 um, the middle
of the gap between ``u_slice3`` and ``u_slice4``, and at y = 138.510 + 45.090 = 183.600 um.

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 15 20

   * - instance
     - stream, AXI4 port
     - lower-left corner (um)
     - orientation
     - port edge
   * - ``u_slice0``
     - 0
     - (7.056, 228.690)
     - R0
     - south
   * - ``u_slice1``
     - 0
     - (190.368, 228.690)
     - R0
     - south
   * - ``u_slice2``
     - 1
     - (7.056, 4.050)
     - MX
     - north
   * - ``u_slice3``
     - 1
     - (190.368, 4.050)
     - MX
     - north
   * - ``u_slice4``
     - 2
     - (373.680, 4.050)
     - MX
     - north
   * - ``u_slice5``
     - 2
     - (557.040, 4.050)
     - MX
     - north

Every gap between neighbouring slices is 10.03 to 10.07 um, within the 12 um limit. The gap between
``u_slice1`` and the notch is 5.0 um.

Pins are placed by edge. The compositor streams take the west edge of the spine, stream 0 in the upper
third next to its slices, stream 2 with ``clk_core`` and ``rst_core_n`` in the middle third, and stream 1
in the lower third. The AXI4 ports take the south edge on M7, port 0 under ``u_slice2``, port 1 under
``u_slice3`` and port 2 under ``u_slice4`` and ``u_slice5``, each to the middle of the gap beside it, and
reach the spine on M7 over the slices. Their pins stand on every third M7 track outside the strap columns
of the slice grids, spread evenly over the port's stretch, since the global router counts four M7 tracks
in each of its 0.57 um cells over a slice, where M7 is the only layer left. The spine grid stops at the
lower slices' south edge below M8, so no M7 piece of it stands between the pins, and no supply pin shape
below M8 stays there either (one VDD shape on M6 at the east edge, left with nothing under it, failed
sign-off's grid check on top-route-10). At three pins to its four
tracks a cell the global router still finds a path round the slice cheaper for some of these nets (427 of
the 1,536 W nets of top-exp-26's tree, through the bottom margin and the gaps between slices), though each
0.57 um column outside the strap pairs keeps six to nine free M7 tracks across the slice. The global route
stage therefore rewrites the guides of each such net to a straight path (its cell's stack, a jog on M4 and
M6 along the cell's row, M7 down the pin's column) before the detailed route, and the ECO stage does the
same after its reroute.
The ring, scan, ``test_mode``, ``clk_ring`` and ``rst_ring_n`` pins take the north edge over ``u_slice0``
and ``u_slice1``. Stream 2 crosses the whole die and gets its second buffer mid-way.

The top's clock tree drives each slice's clock pin ahead of the spine registers by the slice's own
insertion delay. The flat timing script measures the skew between the registers on both sides of every
slice port.

``clk_core`` is distributed as an H-tree of BUFx16f stages of at most 80 um, on M6 and M7 with double
spacing. The trunk runs from the west pin along the spine centre line to the middle of the die, where
it splits into a west and an east branch of equal length, and each of those splits again into two taps,
one at each slice column (x = 93.5, 276.3, 459.1 and 642.0 um). The registers and clock gates of the
spine take the tap of their column, and the stock tree builder makes one tree under each tap. Every
clock gate is split into copies, one for each cluster of at most 16 registers within 20 um, placed at
the cluster's centre, so that a gated register passes exactly one gate below the tree. Registers
without a gate get buffers in their leaf group to make up for the gate's delay. Each slice takes its
clock from its column's tap through a buffer beside the tap and a driver beside its pin, and the
registers below every tap are delayed together until their mean arrival is the slice's lead after the
slice pins. The lead is the middle of the slice's earliest and latest register clock path in its
slow Liberty view (269.3 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layers
     - slice
     - top
   * - signal
     - M1 to M6
     - M2 to M7
   * - power
     - M1 and M2 rails, M5 and M6 straps, pins on M6
     - M1 and M2 rails, M5 to M7 in the spine, M7 over the slices, M8 and M9 for ``VDD``, ``VDDC`` and
       ``VSS``

Bumps
~~~~~

Bumps sit on a 50 um grid laid so that the notch's west edge falls midway between two columns and the
spine's centre line midway between two rows, with every 16 um pad inside the die. On the box above this
gives 14 columns at x = 43.667 + 50i um and 8 rows at y = 8.6 + 50j um. The 28 sites over the notch
(i >= 7, j >= 4) are dropped, which leaves 84 sites over the L. VSS takes the sites with i + j even, 42
in all. The other 42 sites are split by count, not by region, because the spine and margins are about a
third of the L and a split by region would miss the ratio.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - net
     - sites
     - position
   * - ``VSS``
     - 42
     - i + j even
   * - ``VDD``
     - 10
     - over the spine: row j = 3 at i = 0, 2, 4, 6, 8, 10, 12, and row j = 4 at i = 1, 3, 5
   * - ``VDDC``
     - 32
     - the other sites

``VDDC`` to ``VDD`` is 32 to 10. Three to one would be 31.5 to 10.5, so each count is within one site of
the ratio. The ten ``VDD`` sites are all the sites over the spine that VSS leaves free. M8 and M9 carry
both grids over the whole L, so the ``VDDC`` sites reach the slices wherever they sit. The bump script
prints these counts and fails when ``VDD`` is more than one site away from a quarter of the free sites.

IR drop
~~~~~~~

Static drop must stay within 3% on each rail at 1.25 times the workload power, the power of all six
slices coding 15-colour noise tiles back to back. Static drop scales with current, so the limit at the
workload power is 3% / 1.25 = 2.4%. The drops of the two levels add, and the 2.4% is shared as 1.9% in
the top (bumps to the slice pins) and 0.5% in the slice (pins to cells).

Each ``fakeram7_64x256`` is counted at 2.5 mW and each ``fakeram7_256x32`` at 0.8 mW, 8.3 mW per slice
and 49.8 mW for the six slices. The power check adds the Liberty clock energy of the macros on top of
this. The models charge 1.345 pJ per clock edge, 2.69 pJ a cycle, or 2.85 mW per macro at 1.06 GHz with
the clock running every cycle. That is 11.4 mW per slice and 68.4 mW for the six slices, a margin of 137%
on the stated SRAM power, and the Liberty also adds 0.13 mW of leakage per macro. These figures rest on a
typical-only SRAM model and are estimates.

Vt mix
------

At most 35% of the cells of each level are SLVT, counted by instance. The slice is mapped to LVT, RVT and
SLVT cells. Its synthesized netlist has 24.1% SLVT cells once the floorplan step has removed the mapper's
buffers (``make slice-floorplan``), and the placed design 22.3% (``make slice-place``). The top uses LVT
and RVT cells only.

Pixels per cycle
----------------

``PIXELS_PER_CYCLE`` (P) is 8, set in the slice's own source. The top instantiates the slice without
parameter overrides. Within the accepted range of 4 to 8 only 4 and 8 divide a row, and a cycle's pixels
cannot span two tiles, so only these two values are possible. P = 4 would shrink the search and the
run coder, the units that P scales, but it misses both targets, so P stays 8:

* Rate. At P = 8 a slice takes one tile per 8 cycles and a stream runs at one beat a cycle. At P = 4 each
  slice takes a tile per 16 cycles and each stream runs at half rate.
* Latency. At P = 4 a row takes two search cycles. When a tile's last beat is accepted, up to 4 rows and
  row 6 are still ahead of row 7, so row 7 leaves the row FIFO 10 cycles later instead of 5, and its
  search takes a cycle more. With the 13 cycles from L to the last beat at P = 8 (Latency), a raw tile
  then needs at least 24 cycles, beyond the specification's limit of 20.

Size
----

The plan estimated the slice at 33,000 cells at P = 8 and the top, without slices, at 16,000, against
the statement's 28,000 and 17,000. The synthesized counts are far above both. The planned size is
corrected to the measured one, 55,000 cells for the slice and 38,800 cells for the top, and the design
with six slices comes to about 369,000 cells against the statement's 185,000.

.. list-table::
   :header-rows: 1
   :widths: 30 35 17 18

   * - unit
     - module
     - estimate
     - synthesized
   * - ingress and staging
     - ``ptc_stage``
     - 5,500
     - 5,032
   * - palette search
     - ``ptc_search``
     - 12,000
     - 17,979
   * - mode selector
     - ``ptc_mode``
     - 1,000
     - 1,392
   * - run coder and packer
     - ``ptc_runcode``, ``ptc_pack``
     - 10,500
     - 23,467
   * - header cache
     - ``ptc_hdrcache``
     - 2,000
     - 6,233
   * - control and wrappers
     - ``ptc_slice``, wrappers
     - 2,000
     - 997
   * - slice total
     -
     - 33,000
     - 54,986
   * - stream ingress and steering (3)
     - ``ptc_steer``
     - 4,500
     - not counted
   * - AXI4 write merge (3)
     - ``ptc_axi_wr``
     - 5,000
     - not counted
   * - configuration ring
     - ``ptc_ring``, ``ptc_config``
     - 1,500
     - not counted
   * - power control and clamps
     - ``ptc_pwrctl``, ``ptc_clamp``
     - 5,000
     - not counted
   * - top total, without slices
     -
     - 16,000
     - 38,802

The slice counts come from the slice synthesis (``make slice-synth``). The units are counted before the
netlist is flattened and add up to 55,100. The total is that of the flattened netlist without the four
SRAM macros. The top is synthesized flat with the slices as black boxes (``make top-synth``), so it is
counted only as a whole. Its total includes the 3,276 clamp gates and 10,140 flip-flops.

In the slice the packer grew most, with its output FIFO of 10 words, the compaction of indices and
literals in the run coder and the 548-bit merge window. In the top most of the growth is in registers
that the estimate left out: the input buffers (3 x 2 x 533 bits), the second buffer of stream 2
(2 x 533 bits) and the W buffer entries (3 x 2 x 578 bits), 7,732 flip-flops with their
multiplexers. The slice lies within its sign-off ceiling of 56,000 cells. The top exceeds its ceiling of
34,000 cells.
