Chattahoochee-PEA specification
===============================

Chattahoochee-PEA is the feature-tracking processor array of the navigation sensor's logic die. It holds 48 processing elements (PEs) in 6 rows of 8, one 256 x 128 SRAM bank per row, a sequencer that broadcasts one instruction per cycle from a 256 x 32 program store, a window loader fed by the frame buffer over a 128-bit pixel stream, and a result reducer that collects one 64-bit record per PE into a 256 x 64 result store and drains it to the host over a 64-bit result stream. The host controls the block over an AHB-Lite port on its own clock. The block finds corners with a Harris score and tracks them between frames by full-search block matching, as set out in *Digital processor array implementation aspects of a 3D multi-layer vision architecture*, Section III.

Ports, registers and the visible protocol rules are in the interface reference (``interface.rst``). This document describes the function, the pipeline and the physical plan. Where a number is given here, the reference model and the testbench use exactly that number.

Parameters
----------

=============  ==========  =============================================================
Parameter      Value       Meaning
=============  ==========  =============================================================
``PE_ROWS``    6 (6 to 8)  PE rows and row banks. Every count below that depends on the
                           number of rows follows from ``PE_ROWS``.
=============  ==========  =============================================================

A pass handles ``8 * PE_ROWS`` features, one per PE. The PE index of the PE in row *k* and column *c* is ``8k + c``. The plan allowed 6 to 8 rows, to be set after trial synthesis so that the block comes nearest to its estimate of 52,000 cells. The trial synthesis gave about 2,400 cells per PE with its share of the row, against the 740 of the estimate, and 173,000 cells at 8 rows, so ``PE_ROWS`` is 6 (see Size). The RTL, the model and the testbench also run at 8 rows.

Size
----

The table gives the synthesized cells per unit (flow synthesis at SS, buffers included) at the two sizes that were synthesized. The run records in ``runs/`` give the details.

==================  ===========  ============  ============
Unit                Plan, each   8 rows        6 rows
==================  ===========  ============  ============
PE                  740          2,404 each    see runs/
Row pipeline        70           1,075 each
Loader              2,400        6,051
Sequencer           1,200        2,170
Reducer             300          1,557
Control and AHB     500          1,094
Total               52,400       173,323
==================  ===========  ============  ============

Most of a PE is its 381 flip-flops, the register-file write multiplexers, the two 26-way operand multiplexers and the iterative multiplier. The estimate left no room for the register file that the matching schedule needs. At 6 rows the block is still well above 52,000 cells, so the block is built at the smallest size that the plan allows. The estimate is corrected to about 141,000 cells at 6 rows, taken from this synthesis, and the block's size is judged against it. The planned-size setting of the sign-off limits is twice the corrected estimate (282,000 cells).

Data flow
---------

A pass runs in four steps:

1. The host grants banks to the window loader and arms the sequencer to run after the load.
2. The frame buffer streams one row load of 160 beats per granted bank. Each PE receives the 16 x 16 search window and the 8 x 8 template of its own feature.
3. When the last word is written, the core hands the banks back to the array and starts the program. The program runs the plus or minus 4 pixel search, computes the Harris score of each template, and collects one record per PE into the result store.
4. The reducer drains the pass to the host on the result stream while the next load proceeds.

Bank word layout
----------------

Each bank word gives every PE of its row 16 bits: PE column *c* owns bits ``16c+15:16c`` of every word. Within the 16 bits, the lower byte is the pixel with the even x coordinate. The words of one PE are used as follows.

==========  ============================================================================
Words       Contents (per PE)
==========  ============================================================================
0 to 127    Search window. Row *y* (0 to 15), pixel pair *p* (0 to 7) is word ``8y + p``
            and holds pixels ``x = 2p`` and ``2p + 1``.
128 to 159  Template. Row *y* (0 to 7), pair *p* (0 to 3) is word ``128 + 4y + p``.
160         Scratch word written by the matching program's first store of each row.
161 to 241  Partial SAD of candidate *n* (0 to 80) at word ``161 + n``.
242 to 255  Free.
==========  ============================================================================

The template sits at window offset (4, 4) for the zero displacement, so candidate (dx, dy) compares template pixel (x, y) with window pixel (x + 4 + dx, y + 4 + dy). Candidate *n* has ``dx = n mod 9 - 4`` and ``dy = n div 9 - 4``.

Window loader
-------------

Beat order
~~~~~~~~~~

A beat is 16 pixels of one feature, pixel *i* in ``pix_data[8i+7:8i]``. A row load is 160 beats in 20 groups of 8. Group *g* holds one beat for each feature *f* of the row (0 to 7, in that order):

* groups 0 to 15: beat *f* is row *g* of feature *f*'s search window;
* groups 16 to 19: beat *f* holds template rows ``2(g-16)`` (pixels 0 to 7) and ``2(g-16)+1`` (pixels 8 to 15) of feature *f*.

The loader writes group *g* as the 8 bank words ``8g`` to ``8g + 7``. Word ``8g + k`` holds pixel pair *k* of every beat of the group, the pair of beat *f* in bits ``16f+15:16f``. With this order words 0 to 159 follow the layout above exactly.

Transpose buffer
~~~~~~~~~~~~~~~~

The loader registers every beat at the pins and writes it into an 8 x 8 array of 16-bit pairs. Groups alternate between row-wise filling and column-wise filling. While the words of one group are read out one per cycle, the beats of the next group are written into the slots already read. One 1,024-bit buffer therefore sustains one beat per cycle. The words of a group are written to the bank in the 8 cycles after its last beat reaches the buffer.

Load order and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~

A load is one row of 160 beats for each bank that is granted to the loader. The loader takes its banks in ascending row order. It starts a row only in a bank that is granted to it, is not yet loaded since its grant, and has no release request. A bank counts as loaded once the 160th beat of its row has been taken with ``pix_last``. The loader stays busy with the bank until the row's last word is written, about 10 cycles later, and a release of the bank waits for that. After the 160th beat of its last available bank the loader takes no further beat (``pix_ready`` low) until another bank becomes available. Beats of the next load therefore wait at the port, and a continuous stream can't overwrite windows that have not been searched.

The host should grant all banks of a load before its first beat. A grant that arrives during a load joins it, and which of the remaining rows it takes depends on when it arrives against the loader's row boundary.

``pix_ready`` is driven from a register, so the loader decides one cycle ahead whether it can take a beat. It may drop ``pix_ready`` for one cycle at the end of a row when ``pix_valid`` was low in the cycle before. With ``pix_valid`` held high and the banks granted, the 6 rows of 160 beats of a load are accepted in 960 consecutive cycles (1,280 at 8 rows).

Framing
~~~~~~~

``pix_last`` must be high on the 160th beat of a row and low on every other beat. A framing error is either a beat with ``pix_last`` before the 160th, or a 160th beat without it. On a framing error the loader:

* sets the sticky framing error and its interrupt bit,
* discards the incomplete group in the transpose buffer (words of complete groups are still written), so the bank is not marked loaded,
* clears ``CTRL.ARM``, so an armed run after load does not start,
* drops the beat that shows the error and every later beat up to and including the next beat with ``pix_last`` (for an early ``pix_last`` the drop ends with that same beat),
* then holds ``pix_ready`` low until the host clears the error.

Because ``pix_ready`` is registered, one more beat may be taken in the cycle after the beat that ends the drop. That beat is kept, not dropped, and becomes the first beat of the next row. A clear written while the drop is still running clears ``STATUS.FRAME_ERROR`` and ``IRQ_STATUS.FRAME`` at once, and the loader resumes when the drop ends. After the error is cleared, the next beat is the first of a row, written into the lowest available bank (usually the bank whose row was cut).

Refill mode
~~~~~~~~~~~

In refill mode a bank is not marked loaded at the end of a row, so the loader loads the same bank again without a gap. The power-virus run uses this mode. A release request for the bank takes effect at the next row boundary.

Bank ownership
--------------

Each bank belongs either to the array or to the loader. The host requests an owner for each row in ``BANK_REQ``, and ``BANK_STATUS`` shows the owner in effect. The hand-over waits until the current owner has drained:

* array to loader: the row stops passing array accesses to the bank as soon as the request is seen, and the grant follows two cycles later, when no array access is left in the bank pipeline (accesses stopped in these two cycles are dropped as below);
* loader to array: the grant follows when the loader is not loading that bank, which is at a row boundary with the row's last word written.

A bank therefore never sees accesses from both owners, which an RTL assertion checks. The sequencer keeps running while banks change owner. An array access to a bank that the loader owns is dropped by the row: a read leaves the PE operand registers and register files unchanged, and a write does nothing. A grant to the loader clears the bank's loaded flag.

Run after load
~~~~~~~~~~~~~~

When ``CTRL.ARM`` is set, the core waits for a complete load: the loader idle, at least one bank granted to the loader, and every bank granted to the loader loaded. If the sequencer is halted at that point, the core sets ``BANK_REQ`` to the array for every bank that the loader owns, grants them at once (the loader is idle), clears ``ARM`` and starts the program at ``START_PC``. The host has no part in this step, so host latency stays out of the search time.

Sequencer
---------

Pipeline
~~~~~~~~

The sequencer fetches one instruction per cycle and issues it into a central issue register (cycle 0 of the instruction). Each row registers the issued instruction again at the foot of its stripe (cycle 1) and drives its 8 PEs from that register.

=====  ========================================================================
Stage  Work
=====  ========================================================================
F      The program counter addresses the program store. Loop ends are detected
       here by address.
D      The instruction is decoded. Sequencer instructions execute here and
       issue an array no-operation. Array instructions get their bank address
       from an address register.
I      Issue register (cycle 0), broadcast to all rows.
R      Row register (cycle 1), one per row.
=====  ========================================================================

The program counter wraps from 255 to 0. Every sequencer instruction takes one issue slot. ``LOOP``, ``JUMP`` and ``HALT`` have one delay slot: the instruction after them is issued once before the new flow takes effect. The program store is read only by the fetch stage while the sequencer runs, and by the host only while it is halted.

Hardware loops
~~~~~~~~~~~~~~

The sequencer holds three loop levels. ``LOOP count, end`` at address *a* opens a loop whose body runs from ``a + 2`` to ``end`` inclusive, *count* times (0 runs it until the host halts). The body may be one instruction long. A ``SETAR`` or ``SETSTEP`` must not end a loop. When the fetch address equals the end of the innermost loop, the loop either returns to its start or, after its last iteration, closes. If the next outer loop ends at the same address, it iterates or closes in the same cycle. Loop ends therefore cost no cycle. A program must not open a fourth level.

Each fetched instruction carries three loop facts to the decoder (the delay slot of a ``LOOP`` carries those of the enclosing loop): whether the outermost open loop (level 0) is in its first iteration, whether it is in its last iteration, and its iteration number (0, 1, 2, or 3 for any later iteration). Outside any loop, the first and last flags are both set and the iteration number is 0.

Address registers
~~~~~~~~~~~~~~~~~

Four 8-bit address registers A0 to A3 give the bank address ``A[ar] + off`` (modulo 256) of each array instruction. Each register has a step for each loop level. When the instruction at the end of a loop passes the decoder, after its own address is formed, each register adds the step of every loop level that ended an iteration at that instruction. Steps are 8-bit values added modulo 256.

Candidate counter
~~~~~~~~~~~~~~~~~

The sequencer holds the candidate (dx, dy), two 4-bit signed values. ``CAND`` sets it to (-4, -4). Every issued ``ABSACC`` with the last flag whose tracking is in effect carries the current candidate and then advances it: dx counts from -4 to 4, then returns to -4 and dy advances.

Collect sequence
~~~~~~~~~~~~~~~~

``COLLECT`` waits in the decoder while the result store has no free pass slot. It then takes a slot and issues ``63 + PE_ROWS`` collect steps, numbered *s* = 0, 1, and so on, in consecutive cycles, before the next instruction. The steps move the records west along each row (see Result collection).

Start and halt
~~~~~~~~~~~~~~

Writing ``COMMAND.START`` while halted starts the program at ``START_PC`` with no loop open. ``HALT`` stops fetching after its delay slot and sets the ``HALTED`` interrupt bit. RUNNING stays high until the delay-slot instruction has issued in full, and ``HALTED`` is set then (a ``COLLECT`` there issues all its steps, after waiting for a free slot). A host halt request (``COMMAND.HALT``) takes effect at the next instruction boundary: instructions already fetched are discarded, a collect sequence in progress finishes first, and a ``COLLECT`` still waiting for a slot is abandoned. Neither kind of halt keeps the loop state, so a later start begins afresh. Address registers, steps and the candidate keep their values until changed.

Instruction set
---------------

Instructions are 32 bits. Bit 31 selects an array instruction (0) or a sequencer instruction (1).

Array instructions
~~~~~~~~~~~~~~~~~~

=======  ========  =========================================================
Bits     Field     Meaning
=======  ========  =========================================================
30:27    ``op``    PE operation (table below)
26:22    ``a``     operand A
21:17    ``b``     operand B
16:15    ``bank``  0 none, 1 read, 2 write S, 3 write register-file word
14:13    ``ar``    address register
12:9     ``off``   address offset, 0 to 15
8:5      ``word``  register-file word for a read or a write (12 to 15 on a
                   read: operand register only)
4:0      ``mod``   operation modifiers
=======  ========  =========================================================

Fields that an operation does not use are ignored. Operand codes 0 to 23 select byte ``code mod 2`` (1 is the upper byte) of register-file word ``code div 2``. Codes 24 and 25 select the lower and upper byte of the operand register. Codes 26 to 31 read as zero. An operation that writes a byte writes the register-file byte named by ``a``. With ``a`` above 23 it writes nothing.

=====  ==========  ===========================================================================
op     Name        Action in each PE
=====  ==========  ===========================================================================
0      ``NOP``     none
1      ``ABSACC``  ``D = |A - B|``, accumulated as ``mod`` says (below)
2      ``GRADX``   ``GX = A - B``, 9-bit signed
3      ``GRADY``   ``GY = A - B``, 9-bit signed
4      ``MULACC``  ``ACC = ACC + P`` or ``ACC - P`` for the product P that ``mod`` selects
5      ``CLRACC``  ``ACC = 0``
6      ``SCALE``   ``H[n] = sat12(ACC >>> 10)`` for the register n that ``mod`` selects
7      ``SCORE``   ``ACC = max(ACC, 0)``
8      ``PADD``    ``A = min(A + B, 255)``
9      ``PSUB``    ``A = max(A - B, 0)``
10     ``PMIN``    ``A = min(A, B)``
11     ``PMAX``    ``A = max(A, B)``
12     ``NPUT``    ``NEWS = A``
13     ``NGET``    ``A = NEWS`` of the neighbour in direction ``mod[1:0]``
14     ``BEST``    ``BEST = 65535``, ``MV = 0``, ``VALID = 0``
15     (none)      reserved, acts as ``NOP``
=====  ==========  ===========================================================================

``ABSACC`` modifiers:

* ``mod[1:0]``, start: 0 continues (``ACC + D``), 1 starts from the operand register (``OPR + D``, OPR taken as 16-bit unsigned), 2 starts from zero (``D``), 3 starts from the operand register except in the first iteration of loop level 0, where it starts from zero. The start value is taken in cycle 2, together with the add, so a read issued one slot before the ``ABSACC`` supplies it.
* ``mod[2]``, last: the new sum's lower 16 bits are also written into S.
* ``mod[4:3]``, tracking: 0 never, 1 always, 2 only in the last iteration of loop level 0, 3 never. With last and tracking in effect, the PE compares S with BEST in the next cycle. If S is less than BEST, BEST takes S, MV takes the candidate carried by the instruction, and VALID is set. Ties keep the earlier candidate.

``MULACC`` modifiers: ``mod[2:0]`` selects the product, 0 ``GX * GX``, 1 ``GY * GY``, 2 ``GX * GY``, 3 ``H0 * H1``, 4 ``H2 * H2``, 5 ``T * T`` with ``T = (H0 + H1) >>> 2``, and 6 or 7 by the iteration number of loop level 0 (0 gives ``GX * GX``, 1 gives ``GY * GY``, 2 or 3 gives ``GX * GY``). ``mod[3]`` subtracts. ``SCALE`` modifiers: ``mod[1:0]`` selects H0, H1 or H2, and 3 selects by the iteration number of loop level 0 (2 or 3 gives H2). ``NGET`` directions: 0 north (row *k* - 1), 1 east (column *c* + 1), 2 south (row *k* + 1), 3 west (column *c* - 1). A neighbour beyond the array reads as zero.

The bank field works in parallel with the operation. A read loads the 16 bits of the PE into its operand register and, for words 0 to 11, into that register-file word. A write of S stores S. A write of a register-file word stores that word.

Sequencer instructions
~~~~~~~~~~~~~~~~~~~~~~

=====  ===========  ======================================================================
op     Name         Fields and action
=====  ===========  ======================================================================
0      ``SNOP``     issues a no-operation
1      ``LOOP``     ``[26:15]`` count, ``[7:0]`` end address; opens a loop level
2      ``SETAR``    ``[26:25]`` register, ``[7:0]`` value
3      ``SETSTEP``  ``[26:25]`` register, ``[24:23]`` loop level (0 to 2), ``[7:0]`` step
4      ``JUMP``     ``[7:0]`` target
5      ``HALT``     stops the program
6      ``SIGNAL``   sets the ``SIGNAL`` interrupt bit
7      ``COLLECT``  collects one pass (see Collect sequence)
8      ``CAND``     candidate = (-4, -4)
9-15   (none)       reserved, act as ``SNOP``
=====  ===========  ======================================================================

The sequencer opcode is in bits 30:27. Unused bits are written as zero.

Processing element
------------------

Registers
~~~~~~~~~

========  =======  =============================================================
Register  Bits     Use
========  =======  =============================================================
RF        12x16    register file, words 0 to 11
OPR       16       operand register, loaded by every bank read of an owned bank
D         8        registered absolute difference
ACC       24       accumulator, two's complement
S         16       last completed sum
BEST      16       best SAD so far
MV        8        motion vector of BEST, ``{dy, dx}``
VALID     1        BEST holds a tracked candidate
GX, GY    9 each   gradients
H0-H2     12 each  scaled gradient sums
NEWS      8        NEWS output register, read by the four neighbours
========  =======  =============================================================

Each register group is clocked through a clock gate of its own PE, enabled by the row's decoded control, so that every gated clock net stays within one PE. The operand selects of cycle 1 are likewise held in each PE rather than once for the row: each PE loads its own copy at edge 1 from the row's decode of the broadcast instruction, in the same edge as the row register, so they are read in cycle 1 as the timing table gives.

Timing
~~~~~~

Times count from the issue cycle (cycle 0) of the instruction; "edge n" is the clock edge that ends cycle n - 1. The row register holds the instruction in cycle 1.

===================================  ===============================================
Event                                When
===================================  ===============================================
Operands read (RF, OPR, NEWS, GX..)  cycle 1
ABSACC start value (OPR) read        cycle 2
D, GX, GY, NEWS, RF byte writes      edge 2
ACC, S, H of one-cycle ops           edge 3
BEST, MV, VALID (tracked sum, BEST)  edge 4
Bank address at the SRAM             cycle 1, captured at edge 2
Read data in OPR                     edge 3
Read data in the RF word             edge 4
Write data (S or RF word) sampled    cycle 1
MULACC operands (GX, GY, H) read     cycle 1, captured at edge 2
Collect step reads ACC, BEST, MV     cycle 1
MULACC result in ACC                 edge 7
===================================  ===============================================

The one-cycle operations are ``ABSACC``, ``CLRACC``, ``SCALE`` and ``SCORE``. ``BEST`` acts in the same cycle as a tracked compare, so the two apply in program order. The operand latency is therefore 3 cycles from issue, within the limit of 4. A NEWS transfer takes one cycle: ``NPUT`` at slot *i* and ``NGET`` at slot *i* + 1 move a byte between neighbours. The accumulate add takes D and ACC in one cycle. Both are held by RTL assertions.

Program rules that follow from this timing, checked by the reference model's assembler:

* a register-file word loaded by a read at slot *i* can be used by an instruction at slot *i* + 3 or later, the operand register as operand A or B by one at *i* + 2 or later, and as the start of an ``ABSACC`` by one at *i* + 1 or later, until the next read lands;
* a read at slot *i* must not target a register-file word that an instruction at slot *i* + 2 or later still needs from its earlier contents;
* a ``MULACC`` at slot *i* is followed by no other accumulator operation before slot *i* + 5;
* H written by ``SCALE`` at slot *i* can be used by a ``MULACC`` at slot *i* + 2 or later;
* the first collect step reads ACC, BEST and MV in its cycle 1, so a ``COLLECT`` follows an accumulator operation by at least two slots and a ``MULACC`` by at least six, and a tracked sum or ``BEST`` by at least three;
* S written by a last ``ABSACC`` at slot *i* can be stored by a write at slot *i* + 2 to *i* + 9 of the next sum's last ``ABSACC``;
* when a register-file word is written by a byte operation and a bank read at the same edge, the read wins.

Matching program
----------------

The search compares each 8 x 8 template with 81 candidates, 5,184 absolute differences per PE. Template row *r* (0 to 7) meets window row ``wy = r + 4 + dy`` for every dy, so the program runs an outer loop over *r* and an inner loop over dy. One inner body handles one pair (r, wy): 9 groups of 8 ``ABSACC``, one group per dx, 72 issue slots with a difference in every slot.

Register file use: words 0 to 7 hold the current window row (pixel x in byte x), words 8 to 11 the current template row. In each body the bank carries 26 accesses in 72 slots:

* window words 4 to 7 of the current row, early in the body;
* window words 0 to 3 of the next row, each once the current body no longer needs the old word (a ring);
* the partial SAD of each group's candidate, read in the slot before the group starts into the operand register;
* the completed partial SAD of the previous group, stored from S in the group's second slot.

A0 and A3 address the partial SADs (A3 = A0 - 1, so the first store of each body writes the previous body's last candidate), A1 the window row and A2 the template row. They start at 161, 160, 8r and 128 + 4r, step by 9, 9, 8 and 0 at the end of each inner iteration and by -81, -81, -64 and +4 at the end of each outer iteration. In the first iteration of the outer loop the groups start from zero, and in the last one they track. Each outer iteration adds a preamble of 10 slots (four template reads, four reads of window words 0 to 3, the inner ``LOOP``, and the first partial read in its delay slot) and two slots after the inner loop for the last store, so it takes 660 slots.

The search time counts from the cycle after the last accepted beat to the cycle in which every PE's BEST and MV are final:

=============================================  =========
Item                                           Cycles
=============================================  =========
Last group's words into the bank               10
Run-after-load decision, fetch and decode      3
Program set-up (address registers, steps)      15
7 outer iterations of 660 slots                4,620
Last outer iteration to its last tracked sum   658
Last tracked sum to BEST                       4
Total                                          5,310
=============================================  =========

The limit is 5,400 cycles. The figures are those of the reference model, which executes the program cycle by cycle. The workload bench run measures the search up to the interrupt that the program raises after it, which adds the synchronizer delay.

Corner score
------------

The Harris score runs after the search on the inner 6 x 6 pixels of the template, with central differences. For x and y from 1 to 6, with template pixels T:

* ``Ix = T[y][x+1] - T[y][x-1]`` and ``Iy = T[y+1][x] - T[y-1][x]``;
* ``Sxx``, ``Syy`` and ``Sxy`` are the exact sums of ``Ix*Ix``, ``Iy*Iy`` and ``Ix*Iy`` over the 36 pixels;
* ``H0 = sat12(Sxx >>> 10)``, ``H1 = sat12(Syy >>> 10)``, ``H2 = sat12(Sxy >>> 10)``, where ``>>>`` is an arithmetic shift and ``sat12`` saturates to -2048 to 2047;
* ``T = (H0 + H1) >>> 2`` and ``R = H0*H1 - H2*H2 - T*T``;
* the score is ``max(R, 0)``, a 24-bit unsigned value.

``T*T`` stands for ``k * trace^2`` with k = 1/16. Every intermediate value fits the 24-bit accumulator. A template whose gradient sums exceed 2,097,151 saturates its scaled sum, and a straight edge gives a negative R and a score of zero. The program computes one sum per pass of three passes over the rows, with loop level 0 counting the passes so that one body serves all three. Each row iteration reads template rows y - 1, y and y + 1 into words 0 to 11 and spends 5 slots a pixel (``GRADX``, ``GRADY``, ``MULACC``, two no-operations).

Result collection
-----------------

Record
~~~~~~

=======  =============================================
Bits     Field
=======  =============================================
23:0     corner score (ACC after ``SCORE``)
39:24    best SAD (BEST)
43:40    dx of MV, signed
47:44    dy of MV, signed
53:48    PE index
55:54    pass number, modulo 4
56       VALID
63:57    zero
=======  =============================================

Collect steps
~~~~~~~~~~~~~

Byte *b* of a record is bits ``8b+7:8b``. In collect step *s*, the PE in row *k* and column *c* loads its own record byte ``s - 7c - k`` into NEWS if that number lies between 0 and 7, and otherwise takes the NEWS value of its east neighbour (zero beyond column 7). Each row thus delivers one byte per step at its west end, where the reducer receives byte ``(s - k) mod 8`` of PE column ``(s - k) div 8`` for ``0 <= s - k <= 63``. The record of row *k*, column *c* is complete at step ``8c + k + 7``, so at most one record completes per step (exactly one with 8 rows) and the reducer writes it into the result store in the following cycle. The reducer fills in the pass number. The step-*s* value is in NEWS at edge *s* + 2 after the issue of step *s*.

Result store and drain
~~~~~~~~~~~~~~~~~~~~~~

The store holds four pass slots of 64 words. Pass *n* uses slot ``n mod 4``, record of PE index *i* in word ``64 (n mod 4) + i``. The reducer counts free slots (4 after reset). A ``COLLECT`` takes a slot when it starts and waits while none is free, so an undrained pass is never overwritten. When no slot is free, ``STATUS.FULL`` is set and the ``FULL`` interrupt bit is set on that transition.

A pass is drained once all its records are written, oldest pass first, in PE index order. ``res_last`` marks the record of PE index ``8 * PE_ROWS - 1``. The slot is freed when that record has been accepted. The store has one port: a collect write takes it over a drain read in the same cycle, so the drain pauses while a pass is collected (about 70 cycles). The drain reads into a two-entry skid buffer whose output registers are the ``res_*`` ports, so the stream keeps one record per cycle while ``res_ready`` is high.

Power-virus program
-------------------

The power-virus run measures static IR drop under the densest switching. Bank ``PE_ROWS - 1`` is granted to the loader in refill mode and takes one beat per cycle from a continuous stream, while the other banks belong to the array. A first program writes words 160 to 255 of every bank before that bank is granted to the loader. A second program then runs a one-instruction loop whose instruction issues ``ABSACC`` of bytes 4 and 5 into a continuing sum and a bank read through A0, stepping by one each iteration, into register-file word 2. In the loop every PE switches each cycle, ``PE_ROWS - 1`` banks are read each cycle and the last bank is written each cycle. The program marks the start and the end of the loop with ``SIGNAL``, then collects the sums, which show that every read took place.

Clocks and resets
-----------------

``core_clk`` (900 MHz) clocks every unit but the AHB slave. ``hclk`` (400 MHz) clocks the AHB slave, its half of the crossing, the interrupt synchronizer and the core-ready synchronizer. The two clocks are asynchronous.

Core reset
~~~~~~~~~~

``core_rst_n`` is asserted asynchronously and may come at any time. It enters one ``pea_reset_sync``, which asserts its output asynchronously and releases it two edges after the pin rises. Every core register with a reset uses that output synchronously, except ``pix_ready``, ``res_valid`` and the core-ready flag, which it clears asynchronously, so no stream transfer is accepted in the cycle the reset starts. The enable of every clock gate whose group has a reset includes the reset, so those groups reset too. The crossing takes the reset through one more register and stays in reset for 16 cycles after the release (see Crossing), so the core is ready at the 20th ``core_clk`` edge after the pin rises (the 21st if the rise meets the synchronizer's setup window). A core reset alone:

* halts the sequencer and clears its loops,
* returns every bank to the array and clears the loaded flags, ``ARM``, ``REFILL``, ``START_PC``, the interrupt status and enables, and the framing error,
* clears the loader (the beat in progress and the transpose buffer are lost), which then holds ``pix_ready`` low until a bank is granted and takes the next beat as the first of a row,
* clears the reducer: a pass being collected or drained is lost, all four slots are free, and the pass number restarts at 0,
* ends an AHB access to the core that is in flight with an ERROR response, unless its acknowledge reaches the hclk side before the core-ready bit falls there, and answers later ones with ERROR until the core is ready again.

SRAM contents are kept: the chip enables of the SRAMs are gated by the synchronized reset, so no SRAM is written from the cycle the reset is asserted. A word written at the edge where the assertion arrives may be left undefined, since the enable can then change within the SRAM's setup window. PE data registers have no reset and keep their values, which no visible output shows before a program writes them. The hclk side is not affected.

Host reset
~~~~~~~~~~

``hresetn`` is asserted asynchronously and released synchronously to ``hclk``, as the AMBA system provides. It resets ``ahb_hreadyout``, the response, the read data and ``irq`` synchronously, and reaches the slave's state through one register, so the address phase of an access in the first cycle after release is taken. A host reset alone:

* returns the slave to idle with ``ahb_hreadyout`` high and OKAY, and clears ``irq`` until the next synchronized interrupt level arrives,
* leaves the crossing's request toggle, held address and held data unchanged, so the core never sees a corrupted or false request,
* leaves the core running, with all its registers,
* leaves the acknowledge, core-ready and interrupt synchronizers running (they have no reset).

An access whose request was toggled before ``hresetn`` fell still completes in the core, and its response is discarded. A host reset asserted in the data phase of a write, before the request is toggled, may deliver that write with undefined data or not at all. The AMBA system asserts ``hresetn`` asynchronously, so an assertion close to an hclk edge can reset part of the slave at that edge and the rest at the next. After the reset a new access waits in its data phase until the crossing's request and acknowledge levels match. The crossing's launch and clear, and the slave's state and first-cycle flag, take ``hresetn`` through one register. ``ahb_hreadyout`` takes it directly, and since it is low in every state but idle, a high ``ahb_hreadyout`` outside idle also shows a reset. While either of the two shows a reset, the state steps as from idle and no request is launched, so the launch never trusts a state that only some of its flip-flops reset. A request can still be launched at the first hclk edge after the assertion if neither has seen it yet. ``ahb_hreadyout`` and the response each read high and OKAY from the first edge at which their own flip-flop sees the reset. A request is launched no earlier than the end of the second data-phase cycle, so a reset asserted close to the address-phase edge, where the master's outputs may be moving, and held to the next edge, has reached both before any launch. A reset held low at two or more hclk edges reaches every flip-flop of the slave. One held at a single edge and asserted close to it can miss some of them. If it misses ``ahb_hreadyout`` alone, the access in the first cycle after release waits one cycle. If it misses both that flip-flop and the register, the slave completes the access in progress as if there had been no reset, and the master's first access waits for it. In neither case does the core perform an access twice, or a write with data other than what ``ahb_hwdata`` carried in that write's first data-phase cycle, which after the master's reset can be any value. The request toggle and its held fields are cleared only while the core-ready bit reads low, which is while the core is in reset or held after it, or for up to three hclk edges after the core-ready flag rises. A toggle changed by a clear late in that time reaches the core after its hold has ended, as a read of CTRL whose response is discarded.

Crossing
~~~~~~~~

Every register sits in the core domain. The hclk side holds only the AHB slave, the crossing, the synchronized interrupt level and a synchronized core-ready bit. An AHB access to the core toggles a request level with the address, direction and write data held, and the core answers by toggling an acknowledge level with the read data and the response held. Each toggle crosses through a two-flop ``pea_sync``, and the held fields are sampled only after their toggle is seen. The core's side of the crossing takes the reset through one register and stays in reset for 16 cycles after the release, and only then sets the core-ready flag. While it is in reset, the acknowledge level follows the synchronized request level, and a request seen there is acknowledged with ERROR, so the core never answers a request it did not perform, and any request toggled just before the core entered reset, or launched while the hclk side still read the core ready, completes with ERROR. The held response changes only together with the acknowledge toggle, in reset too. The request toggle and the held request fields are clocked through one clock gate, and the acknowledge toggle and the held response through another. The enables and data of both groups come from registers alone, so every copy of these gates that the clock tree makes loads its whole group at an edge, or none of it does. Each of the two reset registers samples an asynchronous assertion and has a full cycle to resolve before its output is used. The request synchronizer, the acknowledge toggle and the held response have no reset. A long core reset is also seen on the hclk side through the core-ready bit, which makes accesses answer ERROR while it is low, an access already launched too. Since the core-ready flag stays low for at least 19 core cycles, even the shortest core reset is seen there. OKAY therefore always means that the access was performed. An ERROR caused by a core reset may come from an access that took effect.

Clock tree
~~~~~~~~~~

The core clock tree is built by the flow's own script from the regions, clock gates and flip-flops that it finds in the database. A root buffer beside the ``core_clk`` pin drives one line to a tap in each region: the loader block, the central block and the six row stripes. Every line has the length of the longest direct one from the root to a tap and the same two segments with equal repeaters, so the lines to nearer taps detour through their repeaters. The lines are routed on M5 to M7 like the rest of the tree above the leaves, so that their horizontal runs lie on M6, whose resistance per micron is 0.58 times M4's in the platform's layer table; the global router takes no layer range for single nets, and the leaf nets route on the signal layers. Each tap stands where the wire lengths to its region's two halves match, which for a stripe is its middle. Below the tap a four-level binary tree, cut at the median across the longer side of each part, ends in 16 tile buffers per region.

The clock gates are the leaf drivers. Each gate is moved to the centre of the flip-flops that it clocks and drives them directly, and a gate that drives more than 16 flip-flops or spans more than 40 um is copied, each copy sharing the gate's enable and ``scan_en``. The free flip-flops hang on leaf buffers of at most 16 flip-flops within 20 um, and each SRAM clock pin joins the flip-flops beside it. The tile and leaf drivers are sized so that the arrival at what they drive meets one target, so the gated and free branches are balanced by construction and no delay buffer balances one against the other. The loader's 64 pair gates and their registers lie in the loader block, so every pair clock stays local. After routing, the ECO gives a second driver, on the same input net, to a tile or leaf net whose load slew at SS is over its limit, copies a clock gate whose flip-flop clock pins read a slew at SS over its limit, the copy taking the far half of the gate's flip-flops with the gate's enable and ``scan_en``, and resizes one step up the gate or buffer of a flip-flop clock pin over its own (``flow/eco_settings.tcl``).

========================================  =====================================================
Target                                    Limit
========================================  =====================================================
Insertion delay at SS                     at most 350 ps (about 300 ps), which the result-stream budget needs
Skew at SS and at FF                      at most 80 ps over every core register and SRAM clock pin
Slew at a clock pin at TT                 at most 60 ps
Clock buffers and gates                   LVT
========================================  =====================================================

The skew and insertion are measured by ``scripts/targets.sh`` from the tree stage on, per sink class (gated and free flip-flops, SRAM clock pins, loader pair clocks).

Test
----

Sixteen scan chains cover every flip-flop except the reset synchronizer stages, balanced within 5%. The flow swaps flip-flops for scan flip-flops after the floorplan and stitches the chains by location after global placement. The hclk flip-flops head one chain, followed by a ``DLLx1`` lockup latch. In scan shift both clocks run at 100 MHz from their own ports. Clock gates take ``scan_en`` on their test enable. Both resets are applied and released before shifting and stay deasserted during shift, so the three flip-flops that ``core_rst_n`` clears asynchronously shift through their scan multiplexers. The scan ports exist in the RTL with ``scan_out`` tied low, and the scan insertion wires them.

Floorplan and power
-------------------

The block is a rectangle of about 1.5:1 with a notch at the northeast corner for the sensor tier's landing field. The outline has been fixed since RTL freeze (die 303.10 x 202.77 um). The pixel stream enters on the west edge, and the result stream, AHB port, scan ports and clocks on the south edge. The 6 banks stand in one line at mid-height as three back-to-back pairs, each row of PEs in a north-south stripe beside its bank. The central block holds the sequencer, the reducer, the control registers and the two stores at the middle of the south edge. The loader is a compact block at the middle of the west edge, and the pixel pins take its stretch of the edge, so its input registers stand at their pins.

Every site of the core belongs to one region. A stripe owns its whole column of the core, less the central block, the loader and the notch, so the areas beside the central block and west of the notch belong to the neighbouring stripe, and row 0 wraps round the loader. The stripe edges are set so that every stripe and the loader hold their cells after the scan swap at one density. At the 52% starting utilization that density is 48.8%, because the central block, whose height is set by the two standing stores, holds only 27%. The stripes then have room for the tree, repair and hold cells up to their limit of 61%. The sizes, the power grid and the clock tree are derived in the floorplan reference (``floorplan.rst``).

RTL freeze
----------

The RTL is frozen at commit 9ce54e2. A later change to it needs a reason from a report, a review or a failing test, and its commit states that reason. The changes since freeze:

=====================================================  ================================================================
Change                                                 Reason
=====================================================  ================================================================
The operand-base select of the accumulator is          Setup missed by 11.1 ps at SS on eco-7 from the row's single
registered in each PE instead of once a row            register to the accumulators of its eight PEs, through 303 ps of
                                                       fanout buffering (``runs/route7.rst``)
The transpose buffer's pairs are separate registers    Sign-off's RTL-to-netlist check read the buffer as one memory
in the generate loop, and the array is only wiring     with 64 write clocks, which it could not map, and stopped
The request toggle is clocked through the held-field   A core reset set the held response to ERROR in every reset
gate, and the acknowledge toggle and held response     cycle, also while the slave could be sampling the OKAY of an
through the response gate. Both resets reach these     acknowledge already toggled, and an ``hresetn`` assertion close
groups through one register each, and the core's       to an hclk edge could toggle the request without loading its
side stays in reset for 16 cycles after the release    held fields, so the core performed the previous access again
                                                       (the crossing test of ``tests/crossing`` fails on the RTL
                                                       before the change). A review of the first form of the change
                                                       showed that the clock tree's copies of the two gates split the
                                                       groups again, and that a host reset's clear could change a
                                                       request under a core just out of a short reset
The slave's state and first-cycle flag take            An ``hresetn`` assertion close to an hclk edge could reset
``hresetn`` through the register that enables the      some of the state and first-cycle flip-flops at that edge while
launch, and step as from idle while that register      the launch's register saw it only at the next, so the launch
or ``ahb_hreadyout`` shows a reset                     trusted a state that no single view of the reset gave. The core
                                                       then performed the previous write again, or a write with the
                                                       data of the write before it (the crossing test's ``skew`` case
                                                       fails on the RTL before the change). A review of the first form
                                                       showed that a reset held at one edge and seen by
                                                       ``ahb_hreadyout`` alone let the bus take an access that the
                                                       slave ignored, and the core then wrote its address with the
                                                       abandoned write's data
=====================================================  ================================================================

The first two changes alter no port-visible cycle or value. The first moves a register from the row into the PE, at the same pipeline stage. The third changes the outcome of an access that a reset meets, and moves the core-ready flag from the 3rd to the 20th ``core_clk`` edge after ``core_rst_n`` rises. The fourth changes the outcome of an access that a host reset meets near an edge, and no cycle of an access outside a reset.
