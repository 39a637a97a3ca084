Interface
=========

The block takes Brotli meta-blocks from the match finder, with their prefix
codes already built and the meta-block header already coded as bits, and
returns the compressed stream.
This page gives everything that you can see at the block's ports and
registers.
The bit stream itself is the one of RFC 7932 (Brotli Compressed Data Format),
and the terms below (insert-and-copy code, block switch, context mode, distance
cache) are used as that document uses them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 1.4 GHz (714 ps)
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``axil_clk``
     - in
     - 
     - AXI4-Lite clock, ``clk`` divided by two; each rising edge coincides
       with a rising edge of ``clk``
   * - ``axil_rst_n``
     - in
     - async
     - Reset of the ``axil_clk`` domain, active low
   * - ``s_axis_tdata[511:0]``
     - in
     - clk
     - Ingress beat
   * - ``s_axis_tuser``
     - in
     - clk
     - On the first beat of a meta-block: the meta-block is the last of its
       stream. Ignored on other beats
   * - ``s_axis_tlast``
     - in
     - clk
     - Last beat of a meta-block
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - clk
     - Ingress handshake
   * - ``m_axis_tdata[511:0]``
     - out
     - clk
     - Egress beat, stream bit 0 in ``tdata[0]``
   * - ``m_axis_tkeep[63:0]``
     - out
     - clk
     - Byte enables, all ones except on the last beat of a stream
   * - ``m_axis_tlast``
     - out
     - clk
     - Last beat of a stream
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - clk
     - Egress handshake
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - 
     - axil_clk
     - AXI4-Lite write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - 
     - axil_clk
     - AXI4-Lite write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - 
     - axil_clk
     - AXI4-Lite write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - 
     - axil_clk
     - AXI4-Lite read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - 
     - axil_clk
     - AXI4-Lite read data
   * - ``axil_irq``
     - out
     - axil_clk
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - static
     - Test mode: clock gates pass the clock. Hold at 0 except in scan
       shift. The output is not specified while it is 1
   * - ``scan_en``
     - in
     - static
     - Scan shift enable
   * - ``scan_in[75:0]``, ``scan_out[75:0]``
     - in, out
     - scan_clk
     - Scan chains, 16 for each engine (bits 16e to 16e+15) and 12 for the top
       (bits 64 to 75: 11 on the ``clk`` tree, one on the ``axil_clk`` tree).
       The RTL ties the outputs low; the chains are stitched in the layout
   * - ``mbist_en``
     - in
     - async
     - Starts memory BIST on its rising edge, holds the results while high
   * - ``mbist_done``, ``mbist_fail``
     - out
     - clk
     - BIST finished, and at least one memory failed

Resets
------

Each reset input is synchronized to its own clock on both edges by two flops,
and only the synchronized signal resets logic, gates the handshake outputs and
is sent to the other domain.
The ``clk`` domain's reset passes one more register stage, which holds a copy
for the logic and one for each edge of the block, so its handshake outputs
fall after the third ``clk`` edge of ``rst_n``, and the ``axil_clk`` ones after
the second ``axil_clk`` edge of ``axil_rst_n``.
Every ``ready`` and ``valid`` output of a domain is held at 0 while that
domain's synchronized reset is asserted, so a port never accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Outcome when it is asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every engine, the distributor, the order queue, the stitcher, the
       ``clk``-domain registers and the BIST controllers return to their reset
       state. Meta-blocks in flight are lost, and the next egress beat starts
       a new stream at bit 0. ``s_axis_tready``, ``m_axis_tvalid``,
       ``mbist_done`` and ``mbist_fail`` are 0. AXI4-Lite stays usable: an
       access to a ``clk``-domain register answers SLVERR (reads return 0,
       writes change nothing); the other registers answer as usual.
   * - ``axil_rst_n``
     - 8 ``axil_clk`` cycles
     - The AXI4-Lite interface and the ``axil_clk``-domain registers return to
       their reset state, and an access in progress is dropped with no
       response. ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid`` and ``axil_irq`` are 0.
       Encoding goes on undisturbed.

The lengths cover the synchronizer flops, the copy stage, the registered copy
that each engine receives, and a margin for the pipelines that the synchronous reset
clears.
After a reset ends, ``s_axis_tready`` rises within 8 ``clk`` cycles, and the
AXI4-Lite ready outputs rise within 4 ``axil_clk`` cycles.
Until they do, the block holds the handshake; a transfer offered in the first
cycle after the reset ends is taken only once its ready is 1.

Ingress
-------

A meta-block arrives as a sequence of 512-bit beats, of which the last carries
``s_axis_tlast``.
The distributor picks an engine at the first beat, the descriptor, and
forwards every beat of the meta-block to it.
The engine is the next idle one in round-robin order, starting from the engine
after the one chosen last (engine 0 after a reset).
While no engine is idle, ``s_axis_tready`` stays 0 at a first beat.
Within a meta-block ``s_axis_tready`` does not fall, so after its first beat a
meta-block is taken at one beat a cycle while ``s_axis_tvalid`` is 1.

The beats come in this order, with H header beats, so that a meta-block has
321 + H beats.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Beats
     - Count
     - Content
   * - Descriptor
     - 1
     - Sizes and the stream state, below
   * - Header bits
     - H
     - The meta-block's header as coded bits, HB bits in all, in stream
       order from bit 0 of the first header beat. H = ⌈HB/512⌉. Bits at
       and beyond HB in the last beat are ignored
   * - Side tables
     - 64
     - Beat k holds row k of the distance codes and of the context map, and
       block-switch code entries 2k and 2k+1
   * - Table
     - 256
     - Beat r holds row r of the literal codes, of the three insert-and-copy
       tables, command word r and literal word r

Each beat brings at most one row of each table, because every table is a
single-port SRAM that takes one row a cycle and the engine holds no beat back.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``header_bits``
     - HB, the number of header bits (0 to 65,535)
   * - 31:16
     - ``command_words``
     - C, the number of command words to encode (0 to 256)
   * - 85:64
     - ``distance0``
     - Last distance of the stream before this meta-block
   * - 109:88
     - ``distance1``
     - Second-last distance
   * - 133:112
     - ``distance2``
     - Third-last distance
   * - 157:136
     - ``distance3``
     - Fourth-last distance
   * - 179:176
     - ``literal_types``
     - NBLTYPESL, 1 to 8
   * - 181:180
     - ``command_types``
     - NBLTYPESI, 1 to 3
   * - 183:182
     - ``distance_types``
     - NBLTYPESD, 1 to 3
   * - 199:184
     - ``context_modes``
     - Context mode of literal block type t in bits 184+2t+1:184+2t (0 LSB6,
       1 MSB6, 2 UTF8, 3 signed)
   * - 247:200
     - ``distance_map``
     - Distance tree of distance block type b and distance context c in bits
       200+4(4b+c)+3:200+4(4b+c), 0 to 11

Every other bit is reserved and must be 0.
The first meta-block of a stream carries the distances 4, 11, 15 and 16, as
RFC 7932 starts them.
The two bytes that precede a meta-block travel in its first command word.

Code entries
~~~~~~~~~~~~

Every prefix code that the block emits is a 20-bit entry.
Bits 14:0 hold the code in stream order (bit 0 is emitted first, so the
canonical code of RFC 7932 appears reversed), bits 19:16 hold its length, 0 to
15, and bit 15 is 0.
Bits at and above the length must be 0.
A length of 0 is the code of an alphabet with one symbol, which emits no bits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Table
     - Layout
   * - Literal codes, 256 rows
     - Row = literal byte. Tree t (0 to 5) in bits 20t+19:20t
   * - Insert-and-copy codes, three tables of 256 rows
     - Table m holds symbols 256m to 256m+255 (table 2 only up to 703), row =
       symbol mod 256. The code of command block type b (0 to 2) in bits
       20b+19:20b
   * - Distance codes, 64 rows
     - Row = distance symbol. Tree t (0 to 11) in bits 20t+19:20t
   * - Context map, 64 rows
     - Row = literal context. Literal tree of block type t (0 to 7) in bits
       3t+2:3t, 0 to 5
   * - Block-switch codes, 108 entries
     - Entry 36c+k for category c (0 literal, 1 command, 2 distance): block
       type code symbol k for k from 0 to 9, block count code symbol k-10 for
       k from 10 to 35. Entries 36c+5 to 36c+9 are unused for c = 1 and 2

The distance alphabet is that of NPOSTFIX = 0 and NDIRECT = 0 (64 symbols),
which the header must state.

Table beat
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content of table beat r
   * - 127:0
     - Literal-code row r, written into every lane's table
   * - 191:128
     - Insert-and-copy table 0, row r
   * - 255:192
     - Insert-and-copy table 1, row r
   * - 319:256
     - Insert-and-copy table 2, row r
   * - 447:320
     - Command word r
   * - 511:448
     - Literal word r: literal 8r+i of the meta-block in bits 8i+7:8i

Side-table beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content of side-table beat k
   * - 255:0
     - Distance-code row k
   * - 283:256
     - Context-map row k, written into every lane's map
   * - 303:284
     - Block-switch code entry 2k (k below 54)
   * - 323:304
     - Block-switch code entry 2k+1 (k below 54)

The other bits are reserved and must be 0.

Command words
~~~~~~~~~~~~~

A command is one word of kind 0, followed by a word of kind 1 for each further
literal block switch within its insert.
Each word takes a run of the command's literals: the command word the first
``run`` literals, and each switch word the next ``run``.
The runs of a command add up to its insert length.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning (kind 0, command)
   * - 0
     - ``kind``
     - 0
   * - 12:1
     - ``insert``
     - Insert length n, 0 to 2,048
   * - 24:13
     - ``run``
     - Literals of this word, at most n
   * - 40:25
     - ``copy``
     - Copy length, 2 to 65,535. Coded in the insert-and-copy code even when
       ``distance`` is 0
   * - 62:41
     - ``distance``
     - Copy distance, 1 to 4,194,288 and at most the number of bytes of the
       stream before the copy, or 0 for the last command of a meta-block that
       ends after its insert. The block codes no static dictionary reference
   * - 70:63
     - ``byte1``
     - The byte just before the insert
   * - 78:71
     - ``byte2``
     - The byte before ``byte1``
   * - 89:79
     - ``literal_switch_at``
     - Literal of the run, counted from 0, that the literal switch precedes
   * - 92:90
     - ``literal_switch_type``
     - New literal block type
   * - 104:93
     - ``literal_switch_length``
     - Its block count, 1 to 4,095; 0 for no switch
   * - 106:105
     - ``command_switch_type``
     - New command block type
   * - 115:107
     - ``command_switch_length``
     - Its block count, 1 to 511; 0 for no switch
   * - 117:116
     - ``distance_switch_type``
     - New distance block type
   * - 126:118
     - ``distance_switch_length``
     - Its block count, 1 to 511; 0 for no switch
   * - 127
     - 
     - Reserved, 0

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning (kind 1, further literal switch)
   * - 0
     - ``kind``
     - 1
   * - 12:1
     - ``run``
     - Literals of this word, 1 to 2,048
   * - 15:13
     - ``literal_switch_type``
     - New literal block type, taking effect at the first literal of the run
   * - 27:16
     - ``literal_switch_length``
     - Its block count, 1 to 4,095
   * - 127:28
     - 
     - Reserved, 0

The match finder places the switches where the decoder's block counts run out,
and the engine emits them where the words place them.
It checks none of this.
A literal switch whose ``literal_switch_at`` is not within the run emits no
bits but still changes the literal block type and moves the last and
second-last types as an emitted switch does.
A distance switch in the word of a command that emits no distance code emits
no bits and leaves the distance block type unchanged.
Words that break these rules (runs that do not add up to the insert, a
switch word with no command word before it, or a cut at the 256th word inside
a command) give bits that the interface does not specify, but the meta-block
still completes within its limits.
A descriptor with ``command_words`` 0 encodes no command, so the meta-block's
output is its header alone.

Encoding
--------

An engine writes each command as RFC 7932 reads it:

#. a command block switch, if the word has one;
#. the insert-and-copy code from the tree of the current command block type,
   then the insert extra bits and the copy extra bits;
#. for each literal, a literal block switch where a word places one, then the
   literal's code;
#. if the command has a distance code: a distance block switch, if the word
   has one, then the distance code from its tree and its extra bits.

A block switch is the block type code, the block count code and the count's
extra bits.
The block type code follows RFC 7932: symbol 0 when the new type equals the
second-last type, else symbol 1 when it equals the last type plus one modulo
the number of types, else the type plus 2.
At the start of each meta-block every category is at type 0, with last type 0
and second-last type 1.

A literal's context comes from the two bytes before it: within an insert, the
literals before it, and for the first two literals ``byte1`` and ``byte2`` of
the command word.
Its tree is the context map's entry for its context and its block type.

Distance symbols
~~~~~~~~~~~~~~~~

For a command with a copy the engine chooses the distance symbol by the first
rule that holds, in this order:

#. the distance equals the last distance: symbol 0;
#. it equals the second-last distance: symbol 1;
#. it lies within 3 of the last distance: symbols 8, 6, 4, 5, 7 and 9 for
   the last distance minus 3, 2 and 1 and plus 1, 2 and 3;
#. it lies within 3 of the second-last distance: symbols 14, 12, 10, 11, 13
   and 15 in the same order;
#. it equals the third-last distance: symbol 2;
#. it equals the fourth-last distance: symbol 3;
#. otherwise the explicit symbol, 16 or above, with its extra bits.

The implicit form (insert-and-copy symbols below 128, no distance code) is
used exactly when rule 1 holds, the insert code is below 8 and the copy code
below 16.
A command whose ``distance`` is 0 uses the explicit form and emits no distance
code.
Each command that emits a distance symbol other than 0 pushes its distance
into the cache.
The match finder must count symbols by these rules when it builds the codes,
because a symbol that the engine emits must have a code.

Limits and errors
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Limit broken
     - Outcome
   * - More than 256 command words (C > 256)
     - The first 256 are encoded. Error bit 1
   * - More than 2,048 literals in the inserts
     - The literal address wraps to literal 0 and encoding goes on. Error
       bit 2
   * - More than 131,072 output bits, header included
     - The first 131,072 bits are kept and the rest is dropped. Error bit 3
   * - ``s_axis_tlast`` on a beat other than beat 320 + H
     - The meta-block's output is empty, and it encodes no command word.
       Beats after 320 + H are taken and dropped up to ``s_axis_tlast``.
       Error bit 0

Each such meta-block still takes its place in the order queue and completes,
and the next one is encoded normally.

Egress
------

The stitcher takes meta-blocks in the order of their first beats.
It appends each meta-block's bits to the stream, shifted by the stream's bit
offset, and sends a beat whenever 512 bits are complete.
After the last meta-block of a stream it pads the stream with zero bits to a
whole byte and sends the rest as a beat with ``m_axis_tlast`` set and
``m_axis_tkeep`` marking the bytes that carry data.
A stream whose last meta-block ends on a beat boundary ends with that full
beat.
When the last meta-block adds no bits (a framing error, say) while the stream
sits on a beat boundary, the full beat before it has already gone out, and
the stream ends with one beat whose ``m_axis_tkeep`` is 0.
A stream with no bits at all ends the same way.
A meta-block with a framing error still ends its stream if its descriptor
carried ``s_axis_tuser``.
Bytes outside ``m_axis_tkeep`` carry no data, and their value is not
specified.
The next stream starts at bit 0 of the next beat.
``m_axis_tvalid`` does not wait for ``m_axis_tready``, and a beat is held
unchanged until it is taken.

Throughput
----------

An engine takes one command and up to six of its literals (``LANES``) a
cycle, so a command with an insert of n literals takes max(1, ⌈n/6⌉)
cycles, wherever its block switches land between the lanes.
Receiving takes one beat a cycle, 321 + H cycles a meta-block.
The sustained rate counts N, the cycles from the first cycle of each
meta-block's first command word to the last cycle of its last word, both
included, and M, the sum over the same commands of max(1, ⌈n/LANES⌉).
Switch words add nothing to M.
N/M must not exceed 1.0.

The present engine does not meet this rule.
It takes one word a cycle, a command word or a switch word, with up to
``LANES`` literals of that word's run, so a command takes the sum of
max(1, ⌈r/LANES⌉) over the runs r of its words.
That is one or more cycles above the rule when a switch word starts between
two lanes, unless the lanes left empty fit into the command's last cycle, and
when a command word with a run of 0 comes before a switch word.
For example, an insert of 12 literals whose command word has a run of 7 and
whose switch word has a run of 5 takes 3 cycles against 2.

Registers
---------

Addresses are byte addresses; every register is 32 bits wide, and bits not
listed read 0.
Writes honour ``s_axil_wstrb``.
An address that the table does not list answers SLVERR, and a read of one
returns 0.
A write to an RO register answers OKAY and changes nothing.
When a write and a read arrive in the same cycle, the write is served first.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 10 54

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x000
     - ``ID``
     - RO
     - axil_clk
     - 0x42524F54
   * - 0x004
     - ``CONTROL``
     - RW
     - axil_clk
     - Bit 0 ``GATE_OPEN``: every clock gate passes the clock, except each
       engine's switch-code and row gates. Reset 0
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - axil_clk
     - Bits 3:0 enable the error bits of ``ERROR`` onto ``axil_irq``. Reset 0
   * - 0x010
     - ``STATUS``
     - RO
     - clk
     - Bits 3:0 engine e is busy (holds a meta-block), bit 4 BIST done, bit 5
       BIST failed, bits 10:8 meta-blocks whose descriptor has been taken and
       whose stitching has not begun
   * - 0x014
     - ``ERROR``
     - RW1C
     - clk
     - Bit 0 framing, bit 1 command words, bit 2 literals, bit 3 output bits.
       Sticky; writing 1 clears a bit. A bit that is set by an error in the
       cycle that a write clears it stays set
   * - 0x018
     - ``META_IN``
     - RO
     - clk
     - Meta-blocks whose descriptor has been taken at the ingress, modulo 2^32
   * - 0x01C
     - ``META_OUT``
     - RO
     - clk
     - Meta-blocks completed by the stitcher
   * - 0x020
     - ``ENCODE_CYCLES``
     - RO
     - clk
     - N of the throughput rule, added over all engines
   * - 0x024
     - ``BYTES_OUT``
     - RO
     - clk
     - Egress bytes sent (bits of ``m_axis_tkeep`` taken)
   * - 0x030 + 4e
     - ``BIST_FAIL_E``\ *e*
     - RO
     - clk
     - Memories of engine e that failed BIST, bit order below
   * - 0x040
     - ``BIST_FAIL_TOP``
     - RO
     - clk
     - Staging bank 4e+k failed in bit 4e+k

``axil_irq`` is 1 while any bit of ``ERROR`` is set whose ``IRQ_ENABLE`` bit
is 1.
A counter read while it counts returns the value before or after that cycle;
which one is free.
The ``clk``-domain registers are read and written through synchronous paths,
since ``axil_clk`` is divided from the same source.

Engine memories, in the order of the BIST fail bits with L lanes: literal
codes of lanes 0 to L-1, context maps of lanes 0 to L-1, insert-and-copy
tables 0 to 2, distance codes, command FIFO, literal FIFO (18 bits at six
lanes).

Memory BIST
-----------

A rising edge of ``mbist_en``, passed through a two-flop synchronizer, starts
March C− on every memory of the block at once, at ``clk``.
The march is ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0), with words
of all zeros and all ones, so each memory of 256 rows takes 2,560 cycles.
``mbist_done`` rises within 3,000 ``clk`` cycles of the edge.
``mbist_done``, ``mbist_fail``, ``STATUS`` bits 4 and 5 and the fail
registers then hold the result until ``mbist_en`` falls, which clears them.
A fall of ``mbist_en`` before ``mbist_done`` stops the march, and the next
rising edge starts a new one.
Raise ``mbist_en`` only while no meta-block is in the block.
While it is high ``s_axis_tready`` is 0, and the memories' contents are lost.
