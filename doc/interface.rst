Marietta-HPP interface
======================

Marietta-HPP takes the descrambled STS-192 from the line-overhead block on a 128-bit bus, interprets the
pointers of all 192 STS-1 slots, and hands every byte to the mapper with SPE-valid and J1 flags, reordered by
a programmable slot map. A 32-bit request and response stream configures the maps and reads status and
justification counts. This document states what is seen at the ports, fully enough to verify the block
from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sys_clk``
     - in
     - System clock, 140 MHz (7.142 ns). Every port except the line bus is timed to it.
   * - ``line_clk``
     - in
     - Line clock, 77.76 MHz (12.86 ns), asynchronous to ``sys_clk``. Times the line bus.
   * - ``sys_rst_n``
     - in
     - System reset, active low. Asserted asynchronously on both sides, released through a synchronizer on each
       side.
   * - ``line_rst_n``
     - in
     - Line reset, active low. Asserted asynchronously on the line side and through a synchronizer on the system
       side (see Resets), released through a synchronizer on each side.

Each port is sampled on the rising edge of its clock. Apart from ``sys_rst_n``, which clears them at once, the
outputs of the mapper and configuration ports change only after rising edges of ``sys_clk``, also at a line
reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``line_data``
     - in
     - 128
     - ``line_clk``
     - One byte of each of 16 slots. Byte lane 0 is ``line_data[127:120]``, lane 15 is ``line_data[7:0]``.
   * - ``line_frame``
     - in
     - 1
     - ``line_clk``
     - First word of a frame (row 1, word 0).
   * - ``line_row``
     - in
     - 1
     - ``line_clk``
     - First word of each row, including the first word of the frame.
   * - ``map_valid``
     - out
     - 1
     - ``sys_clk``
     - A mapper word is present.
   * - ``map_data``
     - out
     - 128
     - ``sys_clk``
     - Output bytes, lane 0 in ``map_data[127:120]``.
   * - ``map_spe``
     - out
     - 16
     - ``sys_clk``
     - SPE-valid for each output lane, lane 0 in bit 15. 0 while the squelch is set.
   * - ``map_j1``
     - out
     - 16
     - ``sys_clk``
     - J1 for each output lane, lane 0 in bit 15. 0 while the squelch is set.
   * - ``map_frame``
     - out
     - 1
     - ``sys_clk``
     - The word is the first word of a frame.
   * - ``map_row``
     - out
     - 1
     - ``sys_clk``
     - The word is the first word of a row.
   * - ``cfg_req_valid``
     - in
     - 1
     - ``sys_clk``
     - Request word present.
   * - ``cfg_req_ready``
     - out
     - 1
     - ``sys_clk``
     - The block takes the request word. Driven from a register.
   * - ``cfg_req_data``
     - in
     - 32
     - ``sys_clk``
     - Request word.
   * - ``cfg_req_last``
     - in
     - 1
     - ``sys_clk``
     - Last word of a request packet.
   * - ``cfg_rsp_valid``
     - out
     - 1
     - ``sys_clk``
     - Response word present.
   * - ``cfg_rsp_ready``
     - in
     - 1
     - ``sys_clk``
     - The receiver takes the response word.
   * - ``cfg_rsp_data``
     - out
     - 32
     - ``sys_clk``
     - Response word.
   * - ``cfg_rsp_last``
     - out
     - 1
     - ``sys_clk``
     - Last word of a response packet.
   * - ``scan_en``
     - in
     - 1
     - shift clock
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Bypasses the reset synchronizers. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - Scan chain inputs, chain 0 in bit 0.
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - Scan chain outputs. The RTL ties them to 0; the chains are stitched in the layout.

When ``map_valid`` is 0, ``map_data``, ``map_spe``, ``map_j1``, ``map_frame`` and ``map_row`` are 0. When
``cfg_rsp_valid`` is 0, ``cfg_rsp_data`` and ``cfg_rsp_last`` are 0.

Line bus
--------

The line bus carries a word in every ``line_clk`` cycle and has no valid or ready. A row is 1,080 words and
a frame is nine rows (9,720 words). Within a row, word ``i`` carries column ``c = i / 12`` (0 to 89) of the
16 slots at word position ``w = i mod 12``. Columns 0 to 2 are transport overhead. H1, H2 and H3 are columns
0, 1 and 2 of row 4, so row 4 words 0 to 11 carry H1, words 12 to 23 carry H2 and words 24 to 35 carry H3.
Rows are numbered 1 to 9.

Slot order
~~~~~~~~~~

The slots follow the STS-N byte-interleave order of Telcordia GR-253-CORE (STS-N frame structure). Counting
STS-1 numbers from 1, the bytes of one column arrive in the order 1, 4, 7, ..., 190, 2, 5, ..., 191, 3, 6,
..., 192. An STS-3 thus occupies three bus positions 64 apart, and an STS-12 (STS-1 numbers 12 k + 1 to
12 k + 12) three runs of four neighbouring positions. Bus position ``p = 16 w + L`` (word position ``w``,
lane ``L``) of a column therefore carries STS-1 number ``n`` (counted from 0, as every slot index in this
specification, so ``n`` = 0 is STS-1 #1 of the listing) at

- ``p = 64 (n mod 3) + n / 3``
- ``w = 4 (n mod 3) + n / 48``
- ``L = (n / 3) mod 16``

so lane ``L`` carries the STS-3s numbered ``L``, ``L + 16``, ``L + 32`` and ``L + 48`` (from 0). The table
gives ``n`` for each word position (row) and lane (column).

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - w
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 0
     - 0
     - 3
     - 6
     - 9
     - 12
     - 15
     - 18
     - 21
     - 24
     - 27
     - 30
     - 33
     - 36
     - 39
     - 42
     - 45
   * - 1
     - 48
     - 51
     - 54
     - 57
     - 60
     - 63
     - 66
     - 69
     - 72
     - 75
     - 78
     - 81
     - 84
     - 87
     - 90
     - 93
   * - 2
     - 96
     - 99
     - 102
     - 105
     - 108
     - 111
     - 114
     - 117
     - 120
     - 123
     - 126
     - 129
     - 132
     - 135
     - 138
     - 141
   * - 3
     - 144
     - 147
     - 150
     - 153
     - 156
     - 159
     - 162
     - 165
     - 168
     - 171
     - 174
     - 177
     - 180
     - 183
     - 186
     - 189
   * - 4
     - 1
     - 4
     - 7
     - 10
     - 13
     - 16
     - 19
     - 22
     - 25
     - 28
     - 31
     - 34
     - 37
     - 40
     - 43
     - 46
   * - 5
     - 49
     - 52
     - 55
     - 58
     - 61
     - 64
     - 67
     - 70
     - 73
     - 76
     - 79
     - 82
     - 85
     - 88
     - 91
     - 94
   * - 6
     - 97
     - 100
     - 103
     - 106
     - 109
     - 112
     - 115
     - 118
     - 121
     - 124
     - 127
     - 130
     - 133
     - 136
     - 139
     - 142
   * - 7
     - 145
     - 148
     - 151
     - 154
     - 157
     - 160
     - 163
     - 166
     - 169
     - 172
     - 175
     - 178
     - 181
     - 184
     - 187
     - 190
   * - 8
     - 2
     - 5
     - 8
     - 11
     - 14
     - 17
     - 20
     - 23
     - 26
     - 29
     - 32
     - 35
     - 38
     - 41
     - 44
     - 47
   * - 9
     - 50
     - 53
     - 56
     - 59
     - 62
     - 65
     - 68
     - 71
     - 74
     - 77
     - 80
     - 83
     - 86
     - 89
     - 92
     - 95
   * - 10
     - 98
     - 101
     - 104
     - 107
     - 110
     - 113
     - 116
     - 119
     - 122
     - 125
     - 128
     - 131
     - 134
     - 137
     - 140
     - 143
   * - 11
     - 146
     - 149
     - 152
     - 155
     - 158
     - 161
     - 164
     - 167
     - 170
     - 173
     - 176
     - 179
     - 182
     - 185
     - 188
     - 191

Alignment
~~~~~~~~~

After either reset the block is not aligned and drops every word. The first word with ``line_frame`` aligns
it: that word is row 1 word 0, and each later word advances the position by one. While aligned:

- ``line_frame`` on a word that is not row 1 word 0 realigns the position to row 1 word 0 at that word and
  sets the sticky flag LOA.
- ``line_row`` on a word that is not word 0 of a row drops alignment and sets LOA. The block then drops
  words until the next ``line_frame``.
- A marker that is missing where one is expected is ignored.
- A word with both markers follows the ``line_frame`` rule.

Mapper output
-------------

Each word accepted while aligned leaves once on the mapper port, in order, 192 words later: the output of word
``k`` is sent when word ``k + 192`` has arrived, at most 12 ``sys_clk`` cycles after it. The first
output after alignment is therefore the word that carried ``line_frame``, with ``map_frame`` set. A
realignment or a loss of alignment discards the up to 192 words not yet sent, and output restarts 192 words
after the next aligning ``line_frame``. The word that realigns or drops the alignment releases no word.
``map_frame`` and ``map_row`` mark the first word of a frame and of each row in the output stream. A word has
arrived once it is in the FIFO, which takes the rising edge of ``line_clk`` that samples it and the next one,
so with the line clock stopped the last word sampled before the stop arrives only when the clock runs again.
A word is taken from the FIFO at most 5 ``sys_clk`` cycles after it has arrived.

Output lane ``k`` of a word at word position ``w`` carries input lane ``s = sel(w, k)`` of the same word,
with that input byte's SPE-valid and J1 flags. The select ``sel(w, k)`` is 4-bit field ``k`` of map word
``w`` of the active page (see Slot map).

SPE-valid and J1
~~~~~~~~~~~~~~~~

Each slot has an entry in the active pointer table. An entry holds the slot's interpreter state, a valid
bit, the pointer, and the increment and decrement flags of the frame (see Pointer interpretation). The
table is loaded when the output stream reaches row 4 word 24 (the first H3 word), and the loaded entries
apply from that word to row 4 word 23 of the next frame. We call this span the slot's region.

Within a region, the payload bytes of a slot (columns 3 to 89) are numbered by their offset: row 4 column 3
is offset 0, counting along the row and on through rows 5 to 9 and rows 1 to 3 of the next frame, up to
offset 782. H3 (row 4 column 2) is offset -1. For an entry with valid = 1:

- Every byte at offsets 0 to 782 is SPE-valid, except offset 0 when the increment flag is set (a stuff
  byte).
- The H3 byte is SPE-valid when the decrement flag is set.
- J1 is marked, in a head only (state NORM), on the byte at offset ``ptr``, except when the increment flag
  is set and ``ptr`` is 0. It is also marked on the H3 byte when the decrement flag is set and ``ptr`` is
  782.

A slot whose entry has valid = 0 has no SPE-valid and no J1. Transport overhead bytes (columns 0 to 2)
other than H3 are never SPE-valid.

Note that an increment from pointer 782 gives ``ptr`` = 0 and no J1 in that region, and a decrement from 0
gives ``ptr`` = 782 and a J1 on H3 as well as at offset 782. While a path stays valid and its pointer moves
only by increments and decrements, each J1 of its head is therefore followed by exactly 782 SPE-valid bytes
of the head slot before the next J1.

From a realignment, a loss of alignment or a line reset until the next alignment, whether the active entries'
justification flags are set is free, also after a load in that time. Until the first load after alignment,
and in every region whose pass did not complete (see Pointer pass), the active entries keep their state, valid
bit and pointer and have both justification flags cleared. After ``sys_rst_n`` every entry is in state LOP
with valid = 0, pointer 0 and both flags clear.

Squelch
~~~~~~~

The squelch is a configuration register that holds the path flags of the mapper port at 0. While it is
set, ``map_spe`` and ``map_j1`` are 0 on every lane, and ``map_valid``, ``map_data``, ``map_frame`` and
``map_row`` are the same as with the squelch clear. SQUELCH (op 7) sets the squelch when index bit 0 is 1 and
clears it when index bit 0 is 0. The other index bits are ignored. FLAGS_READ returns the squelch at bit 11,
and FLAGS_CLEAR does not change it. ``sys_rst_n`` clears it and ``line_rst_n`` keeps it.

A change of the squelch, set or clear, takes effect at one mapper word and holds for every later word until
the next change. We count the rising edges of ``sys_clk`` from the edge at which ``cfg_req_valid`` and
``cfg_req_ready`` take the SQUELCH word, which is edge 0. When the responses to all earlier requests have been
taken by edge 0 and ``cfg_rsp_ready`` stays 1 until the SQUELCH response is taken, the first changed word is
the first word with ``map_valid`` = 1 sampled at or after edge 5. Otherwise, for example behind a COUNT_READ
that waits for the counter memory or with ``cfg_rsp_ready`` held at 0, the first changed word lies in a
window. The window opens with the first word sampled at or after edge 5 and closes with the first word
sampled at or after the first edge at which ``cfg_rsp_valid`` is 1 with the SQUELCH response header. Both
words belong to the window, and which word in it is the first changed one is free. The SQUELCH response
header is presented at edge 5 at the earliest.

No request is taken during ``sys_rst_n`` and the init sweep after it, since ``cfg_req_ready`` is 0 then, and
the squelch is 0 from ``sys_rst_n`` on until a SQUELCH sets it. A SQUELCH offered during that time is taken
in the first cycle in which ``cfg_req_ready`` is 1. While ``line_rst_n`` is asserted SQUELCH is served as
usual. A SQUELCH while a swap is pending is answered with OK, and the swap goes on unchanged.

SQUELCH and bit 11 of FLAGS_READ are new in release 2.3. Releases before 2.3 answer op 7 with BAD_OP, do
nothing, and read bit 11 as 0. A driver can therefore learn whether the block has the squelch from the
status of a SQUELCH that clears it.

Pointer interpretation
----------------------

Each slot runs a pointer interpreter once a frame, on its H1 and H2 bytes of row 4. The interpreter follows
GR-253 (Telcordia GR-253-CORE, section 3.5.1, and ITU-T G.783 Annex C) with the states NORM, AIS and LOP for
a head and CONC, AIS-C and LOP-C for a member of a concatenation. The exact rules below are the ones the RTL
and the reference model implement.

Decoding
~~~~~~~~

The 16-bit pointer word is ``P = {H1, H2}``. ``NDF = P[15:12]``, ``SS = P[11:10]`` (ignored), and
``value = P[9:0]``. The I bits are value bits 9, 7, 5, 3 and 1; the D bits are 8, 6, 4, 2 and 0.

- NDF is normal when it is 0110 or differs from 0110 in one bit, and enabled when it is 1001 or differs from
  1001 in one bit.
- ``ptr`` is the slot's active pointer (valid only in NORM).

Each frame gives one event, the first that applies:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
   * - AIS
     - ``P`` = FFFF
   * - CI
     - NDF enabled and ``value`` = 3FF
   * - NDF
     - NDF enabled and ``value`` <= 782
   * - NORMP
     - state NORM, NDF normal, ``value`` = ``ptr``
   * - INC
     - state NORM, NDF normal, at least three I bits of ``value`` differ from ``ptr`` and at most two D bits do
   * - DEC
     - state NORM, NDF normal, at least three D bits differ and at most two I bits do
   * - NEW
     - NDF normal and ``value`` <= 782
   * - INV
     - anything else

Counters
~~~~~~~~

A slot keeps a candidate (kind and pointer value) with a match count of 0 to 3, and counts loss indications in
runs of 0 to 8.

- Match count. On NEW, AIS or CI the event's key is its kind, with the value for NEW. If the key equals the
  candidate, the count goes up by one (to at most 3); otherwise the key becomes the candidate with count 1.
  Any other event clears the candidate and the count.
- Loss runs in a head state (NORM, AIS, LOP). Invalid pointers (INV and NEW) and NDFs count in separate runs.
  Each indication adds one to the run of its kind, to at most 8, and clears the run of the other kind. AIS,
  CI, NORMP, INC and DEC clear both runs.
- Loss run in a member state (CONC, AIS-C, LOP-C). INV, NDF and NEW add one to a single run, to at most 8.
  AIS and CI clear it.

Transitions
~~~~~~~~~~~

"3 x E" means that the event E brings the match count to 3. "8 x INV" and "8 x NDF" mean that a head's run of
invalid pointers or of NDFs reaches 8, and "8 x loss" that a member's run reaches 8.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next state and action
   * - NORM
     - NORMP
     - NORM
   * - NORM
     - INC
     - NORM, ``ptr`` = ``ptr`` + 1 (782 wraps to 0), increment flag
   * - NORM
     - DEC
     - NORM, ``ptr`` = ``ptr`` - 1 (0 wraps to 782), decrement flag
   * - NORM
     - NDF
     - NORM, ``ptr`` = ``value``; LOP on 8 x NDF, also with ``ptr`` = ``value``
   * - NORM, LOP, AIS
     - 3 x NEW
     - NORM, ``ptr`` = ``value``
   * - NORM, LOP
     - 3 x AIS
     - AIS
   * - NORM, LOP, AIS
     - 3 x CI
     - CONC
   * - NORM, AIS
     - 8 x INV
     - LOP
   * - AIS
     - NDF
     - NORM, ``ptr`` = ``value``
   * - CONC
     - 3 x AIS
     - AIS-C
   * - CONC, AIS-C
     - 8 x loss
     - LOP-C
   * - LOP-C
     - 3 x CI
     - CONC
   * - LOP-C
     - 3 x AIS
     - AIS-C
   * - AIS-C
     - CI
     - CONC
   * - CONC, LOP-C, AIS-C
     - 3 x NEW
     - NORM, ``ptr`` = ``value``

When 3 x NEW falls in one frame with 8 x INV or 8 x loss, 3 x NEW applies. Every other case keeps the state.
A state change keeps ``ptr`` unless the row sets it, and a state change or a 3 x NEW clears the candidate, the
match count and the loss runs. The increment and decrement flags are those of this frame only.

Entries and head resolution
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its interpreter has run, each slot's entry is

- a head (NORM, AIS, LOP): its own state, pointer and flags;
- a member (CONC, AIS-C, LOP-C): its own state, with the pointer and flags of its head.

The head of a member is the nearest lower-numbered slot (by STS-1 number) that is in a head state after this
frame's interpretation. A head and the members that follow it up to the next head form one path. A path is
usable only as a whole, so every entry of a path has valid = 1 when its head is in NORM and every member
is in CONC, and valid = 0 otherwise. One member in AIS-C or LOP-C therefore removes the SPE-valid and J1 of
the whole path, head included. A member with no head (no lower-numbered head exists) has valid = 0,
pointer 0 and both flags clear, and belongs to no path. Membership comes from the interpreter state, not
from this frame's bytes, so one errored H1 in a member leaves the concatenation whole.

Pointer pass
~~~~~~~~~~~~

The interpreters of all 192 slots run in one pass per frame, started by the first H2 word (row 4 word 12)
of an aligned frame. The pass ends when every entry of the next table is written; the block then loads the
next table into the active one at the output stream's row 4 word 24. A pass is aborted when, before it
ends, the block realigns, loses alignment or either side is reset. An aborted pass loads nothing and adds
nothing to the justification counters. Whether such an event close to the end of a pass aborts it or finds
it ended (its flags counted, no ABORT) is free, and the outcome is always one of the two. Slots that the pass had already interpreted keep their advanced
interpreter state; which ones those are is not defined, so a frame with an aborted pass should carry the
same pointers as the frames around it.

The pass ends at most 100 ``sys_clk`` cycles after the last H2 word (row 4 word 23) is taken from the FIFO.
The flags word reports the last and the largest pass time (see Flags).

Justification counters
~~~~~~~~~~~~~~~~~~~~~~

Each slot has a 10-bit increment count and a 10-bit decrement count, which wrap. After each completed pass
every head slot (state NORM, AIS or LOP after the pass) adds its increment and decrement flags. Members add
nothing. Counts start at 0 after ``sys_rst_n`` and are never cleared by a read.

Slot map
--------

The map memory holds two pages of 12 map words, one for each word position. A map word is 64 bits; field
``k`` (bits ``4k+3:4k``) is the input lane that output lane ``k`` takes. One page is active, and
configuration writes only the other (the inactive page).

A swap request makes the inactive page active. While the block is aligned, the swap takes effect at a frame
boundary of the output stream: the first output word with ``map_frame`` after the change uses the new page
for the whole frame, and the page is never changed within a frame. A swap whose response header is first
presented before the output stream reaches row 9 word 1068 takes effect at the next output frame; one whose
response header is first presented at or after row 9 word 1068 takes effect at the next output frame or the
one after it (the order is free). After an aligning ``line_frame``, a swap that is pending at it or whose
response header is first presented before word 180 after it has arrived is in effect for the first output
frame, and may take effect, clearing flags bit 8, before any word is sent. A later one takes effect at the
first output frame or the one after it. While the block is not aligned, the swap takes effect within 40
cycles of the later of its response and the loss of alignment. The swap stays pending (flags bit 8) until it
has taken effect.

After ``sys_rst_n`` both pages hold the identity map (``sel(w, k) = k``) and page 0 is active.

Configuration
-------------

Transfers
~~~~~~~~~

A request word is taken at a rising edge of ``sys_clk`` with ``cfg_req_valid`` and ``cfg_req_ready`` both 1,
and a response word with ``cfg_rsp_valid`` and ``cfg_rsp_ready`` both 1. Once ``cfg_rsp_valid`` is 1 it
stays 1, with the same data and last, until the word is taken. A request packet is one or more words, the
last one marked by ``cfg_req_last``. Every request packet gets exactly one response packet, and responses
leave in the order of the requests. The block may hold ``cfg_req_ready`` low for any number of cycles, for
example while a counter read waits or a response is not taken. When every earlier response has been taken and
``cfg_rsp_ready`` stays 1, the response header is presented at most 200 ``sys_clk`` cycles after the last word
of its request is taken.

Request packets
~~~~~~~~~~~~~~~

The first word of a request is its header. ``op = header[31:28]``, ``index = header[7:0]``; other bits are
ignored.

.. list-table::
   :header-rows: 1

   * - op
     - Command
     - Words
     - index
     - Further words
   * - 1
     - MAP_WRITE
     - 3
     - word position, 0 to 11
     - map word bits 63:32, then 31:0
   * - 2
     - SWAP
     - 1
     -
     -
   * - 3
     - COUNT_READ
     - 1
     - slot (STS-1 number), 0 to 191
     -
   * - 4
     - STATUS_READ
     - 1
     - slot, 0 to 191
     -
   * - 5
     - FLAGS_READ
     - 1
     -
     -
   * - 6
     - FLAGS_CLEAR
     - 1
     - bit 0: LOA, bit 1: DROP, bit 2: ABORT, bit 3: pass maximum, bit 4: LOP, bit 5: AIS
     -
   * - 7
     - SQUELCH
     - 1
     - bit 0: 1 sets the squelch, 0 clears it
     -

Response packets
~~~~~~~~~~~~~~~~

The first response word is a header: ``header[31:28]`` repeats the request's op, ``header[27:24]`` is the
status code and ``header[7:0]`` repeats the index. A response with status 0 to COUNT_READ, STATUS_READ or
FLAGS_READ has one data word after the header; every other response is the header alone.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - Done.
   * - 1
     - BAD_OP
     - op is 0 or 8 to 15. Nothing is done. Releases before 2.3 answer op 7 with BAD_OP as well.
   * - 2
     - BAD_LENGTH
     - The packet has fewer or more words than its command. Nothing is done.
   * - 3
     - BUSY
     - MAP_WRITE or SWAP while a swap is pending. Nothing is done.
   * - 4
     - BAD_INDEX
     - Word position above 11 or slot above 191. Nothing is done.

When several apply, the lowest code but 0 is given, in the order BAD_OP, BAD_LENGTH, BAD_INDEX, BUSY. A
packet that is too long is taken whole, up to its last word, before the response. A packet that is too
short is a packet whose ``cfg_req_last`` comes early; the next word starts a new packet.

.. list-table::
   :header-rows: 1

   * - Response data word
     - Bits
   * - COUNT_READ
     - ``[25:16]`` decrement count, ``[9:0]`` increment count
   * - STATUS_READ
     - ``[31:29]`` state (0 NORM, 1 AIS, 2 LOP, 4 CONC, 5 AIS-C, 6 LOP-C), ``[28]`` valid, ``[27]`` increment,
       ``[26]`` decrement, ``[9:0]`` pointer, all from the slot's active entry
   * - FLAGS_READ
     - ``[0]`` LOA, ``[1]`` DROP, ``[2]`` ABORT, ``[4]`` LOP, ``[5]`` AIS, ``[8]`` swap pending, ``[9]`` aligned,
       ``[10]`` active page, ``[11]`` squelch, ``[23:16]`` largest pass time, ``[31:24]``
       last pass time

Unused bits are 0.

Flags
~~~~~

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - LOA (sticky)
     - a realignment or loss of alignment
   * - DROP (sticky)
     - a line reset holds the system side's flush (see Resets) while the system side is out of reset. Words
       are dropped then. Whether a system reset alone sets it is free.
   * - ABORT (sticky)
     - a pointer pass is aborted
   * - LOP (sticky)
     - a pointer pass interprets a slot and leaves it in LOP or LOP-C
   * - AIS (sticky)
     - a pointer pass interprets a slot and leaves it in AIS or AIS-C
   * - pass time
     - ``sys_clk`` cycles from the cycle in which the last H2 word is taken from the FIFO to the end of the
       pass, saturating at 255, for the last completed pass; the largest is kept until cleared

A sticky flag stays set until cleared by FLAGS_CLEAR or ``sys_rst_n``. Each sticky flag has the same bit in
FLAGS_READ and FLAGS_CLEAR, so a driver can clear exactly the flags it has just read by sending the low byte
of the data word back as the index. FLAGS_CLEAR with bit 3 sets the largest pass time to 0, and bit 3 of FLAGS_READ is always 0.

LOP and AIS summarize the path alarms, so that software does not need 192 STATUS_READ requests to learn that a
path is in alarm. While a slot stays in one of the flag's states, every pass sets the flag again, so a clear
is undone by the next pass. A flag is set from the interpreter's result, before the pass ends, so a
FLAGS_READ whose header is taken 100 ``sys_clk`` cycles or more after the pass's last H2 word is taken from
the FIFO reads it set (see Pointer pass). Because every entry is in LOP after ``sys_rst_n``, the first passes
after a system reset set LOP until every slot has left LOP. The init sweep after a reset interprets no slot
and sets nothing, so FLAGS_READ returns LOP and AIS as 0 until the first pass. An aborted pass sets a flag
only if a slot that it interpreted before the abort was left in the flag's states. Which slots those are is
not defined (see Pointer pass), so where such a slot exists, whether the aborted pass sets the flag is free.
A pass that is not started sets nothing.

LOP and AIS, bits 4 and 5 of both commands, are new in release 1.1. In release 1.0 these bits read 0 and
FLAGS_CLEAR ignores them, so a driver written for release 1.0 that clears the bits it read works on both.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - MAP_WRITE while a swap is pending
     - BUSY, the page is not written
   * - SWAP while a swap is pending
     - BUSY, the pending swap goes on unchanged
   * - MAP_WRITE to a word position, then SWAP
     - The written word is in the new active page
   * - COUNT_READ while the counters are being updated after a pass
     - The read waits for the memory. It returns the slot's counts either before or after this frame's
       update (the order is free), never a mix of the two. A COUNT_READ whose header is taken 250 ``sys_clk``
       cycles or more after the pass's last H2 word is taken from the FIFO returns the counts after the update
   * - STATUS_READ during a table load
     - Returns the entry before or after the load (the order is free)
   * - FLAGS_READ and a flag being set in the same cycle
     - The flag is returned set or clear (the order is free); a set flag is never lost
   * - FLAGS_CLEAR and a flag being set in the same cycle
     - The flag stays set
   * - SQUELCH while a swap is pending
     - OK, and the swap goes on unchanged
   * - SQUELCH taking effect in the output frame in which a swap takes effect
     - Both apply independently. The page changes at the frame boundary, and the squelch at its first changed
       word, which may come before, at or after that boundary
   * - SQUELCH set, then SQUELCH clear taken before the set's window has closed
     - The two changes take effect in the order of the requests, each in its own window. The words between them
       are squelched, and if no word lies between them, no word is
   * - FLAGS_READ behind a SQUELCH
     - Bit 11 gives the squelch as that SQUELCH left it, whether or not the mapper port shows the change yet

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``sys_rst_n`` alone
     - Every register of the system side is reset, and the line side flushes the FIFO and drops words until
       the system side is out of reset. ``cfg_req_ready``, ``cfg_rsp_valid`` and ``map_valid`` are 0 during
       reset and during the init sweep that follows, which writes the context and counter memories and both
       map pages. ``cfg_req_ready`` rises at most 100 ``sys_clk`` cycles after the first rising edge at which
       ``sys_rst_n`` is 1. Words are taken during the init sweep as well, so a ``line_frame`` then aligns the
       block. The squelch is cleared.
   * - ``line_rst_n`` alone
     - The line side is reset at once, the system side through a synchronizer, and the FIFO is flushed from
       both sides. The system side drops alignment, aborts a pass in progress, discards the words not yet sent,
       sets DROP (not LOA), and waits for the next ``line_frame`` once the line side is out of reset. Maps,
       counters, the pointer table, the sticky flags (LOP and AIS too) and configuration (the squelch too) are
       kept, and configuration goes on being served.
   * - ``test_mode`` = 1
     - Both resets act directly on the registers, without the synchronizers.

The system side takes a line reset only at rising edges of ``sys_clk``. Its flush asserts at the second or
third rising edge of ``sys_clk`` after ``line_rst_n`` falls and releases at the third or fourth rising edge after it
rises. A line reset of any length is seen. ``sys_rst_n`` asserts the flush at once. Words due on the mapper port
in the cycles before the flush may still leave, and ``map_valid`` is 0 from the fourth rising edge of
``sys_clk`` after ``line_rst_n`` falls. DROP is set by the same edge.

Line words that arrive while either side is in reset are dropped. After ``line_rst_n`` rises, with the
system side out of reset, the word sampled at the third rising edge of ``line_clk`` is the first one taken;
the same holds after ``sys_rst_n`` rises, counted on ``line_clk``. A request word offered in the first cycle
in which ``cfg_req_ready`` is 1 is taken.
