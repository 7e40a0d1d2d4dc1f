.. ============================================================================
.. interface.rst
.. Ports, registers and stream rules of Obernai-RQP
.. ============================================================================

=====================
Obernai-RQP Interface
=====================

1. Design
=========

Obernai-RQP takes a stream of BF16 activation tokens and a stream of INT8
coefficient sets, rotates each 32-channel block of a token by its coefficient
block, and hands the matrix array each token as INT4 values together with one
BF16 scale. The activation, coefficient, output and scale streams are valid and
ready interfaces on the core clock ``clk``. Configuration, status and the
memory test are reached through an APB4 port on ``pclk``, which is asynchronous
to ``clk``.

A beat is transferred at a rising edge of its clock at which valid and ready
are both 1. Data is sampled only on a transfer. A valid must not depend on
its ready. Every output of the block is driven from a register, and an output
stream holds its data, valid and ``out_last`` stable while valid is 1 and
ready is 0.

The hidden size ``d`` is a multiple of 128 from 1,024 to 8,192. ``LANES`` is
the number of MAC lanes in each partition (16, or 8) and is read from the CAPS
register.

2. Top-Level Ports
==================

The ports of ``rqp_top`` are listed below. Inputs are sampled and outputs are
launched on the rising edge of the clock named in the table.

==================  =====  ====  ======  =====  ==============================================
Port                Width  Dir   Clock   Edge   Description
==================  =====  ====  ======  =====  ==============================================
``clk``             1      in            North  Core clock, 1.125 GHz, 1.2 GHz in the grade of release 2.0
``rst_n``           1      in    async   North  Core reset, active low
``pclk``            1      in            North  APB clock, 100 MHz
``presetn``         1      in    async   North  APB reset, active low
``paddr``           12     in    pclk    North  Byte address
``psel``            1      in    pclk    North  Select
``penable``         1      in    pclk    North  Access phase
``pwrite``          1      in    pclk    North  Write when 1
``pwdata``          32     in    pclk    North  Write data
``pstrb``           4      in    pclk    North  Byte strobes of a write
``pprot``           3      in    pclk    North  Ignored
``prdata``          32     out   pclk    North  Read data, valid with ``pready``
``pready``          1      out   pclk    North  Transfer complete
``pslverr``         1      out   pclk    North  Error response, valid with ``pready``
``act_data``        64     in    clk     West   Four BF16 channels (section 4.1)
``act_valid``       1      in    clk     West   Activation beat valid
``act_ready``       1      out   clk     West   Activation beat accepted
``coef_data``       128    in    clk     North  Sixteen INT8 weights (section 4.2)
``coef_valid``      1      in    clk     North  Coefficient beat valid
``coef_ready``      1      out   clk     North  Coefficient beat accepted
``out_data``        128    out   clk     East   Thirty-two INT4 values (section 4.3)
``out_valid``       1      out   clk     East   Output beat valid
``out_last``        1      out   clk     East   Last beat of a token
``out_ready``       1      in    clk     East   Output beat taken
``scale_data``      16     out   clk     East   BF16 scale of one token
``scale_valid``     1      out   clk     East   Scale valid
``scale_ready``     1      in    clk     East   Scale taken
``scan_en``         1      in    clk     South  Scan shift enable, 0 in functional operation
``scan_in``         40     in    clk     South  Scan chain inputs
``scan_out``        40     out   clk     South  Scan chain outputs
==================  =====  ====  ======  =====  ==============================================

Both resets are asynchronous at the pin and are synchronized inside. Scan
chains ``8p`` to ``8p + 7`` run through partition ``p`` (``u_part0`` to
``u_part3``), and chains 32 to 39 run through the flops of the top. The scan outputs carry the
last flop of each chain and have no functional meaning.

3. Number Formats
=================

Every step below is exact, and the reference model and the RTL agree bit for
bit. RNE means rounding to nearest with ties to even. A BF16 word has the sign
in bit 15, the exponent field ``e`` in bits 14 to 7 (bias 127) and the fraction
``f`` in bits 6 to 0.

3.1 Input Conversion
--------------------

A token is converted in blocks of 32 channels (block ``k`` holds channels
``32k`` to ``32k + 31``). Each channel is first read as follows.

* An exponent field of 255 (infinity or NaN) is read as its sign with
  ``e = 254`` and ``f = 127``, the largest finite value, and the token's
  special flag is set.
* An exponent field of 0 (zero or subnormal) reads as zero, gives ``m = 0``
  and counts as ``e = 0`` for the block exponent.

The block exponent ``E`` is the largest exponent field of the 32 channels as
read. For ``e >= 1`` the magnitude is

``mag = floor((128 + f) * 2^(3 - (E - e)))``

which is ``(128 + f) << 3`` when ``E = e``, ``(128 + f) >> (E - e - 3)`` when
``E - e > 3``, and 0 once ``E - e >= 11``. The mantissa ``m`` is ``-mag`` for
sign 1 and ``mag`` otherwise, in 12-bit two's complement with
``|m| <= 2040``.

3.2 Rotation
------------

A coefficient ``c`` is INT8 two's complement with the weight ``c / 128``.
Output channel ``32k + r`` of a token uses input channels ``32k`` to
``32k + 31`` and coefficient block ``b = k mod 16`` of the token's set.

``A[r] = sum over j = 0 .. 31 of m[j] * W_b[r][j]``

``A`` is a 24-bit signed sum, exact, which never overflows.

3.3 Normalization
-----------------

The rotated value is ``y = A * 2^(E - 144)`` in BF16.

* ``A = 0`` or ``E = 0`` gives ``y = 0x0000``.
* Otherwise ``p`` is the position of the leading one of ``|A|`` (0 to 22).
  ``|A|`` is rounded to 8 significant bits by RNE, with no rounding when
  ``p <= 7``. A rounding carry to ``2^(p + 1)`` sets ``p = p + 1`` and the
  fraction to 0. The biased exponent is ``eb = p + E - 17``.
* ``eb >= 255`` gives the largest finite value of the sign,
  ``sign | 0x7F7F``.
* ``eb <= 0`` gives ``0x0000`` (positive zero, flushed).
* Otherwise ``y = {sign, eb[7:0], fraction[6:0]}``.

Negative zero is never produced.

3.4 Absolute Maximum
--------------------

The absolute maximum of a token is the largest of ``y[14:0]`` over all ``d``
rotated values, compared as unsigned integers. Each partition reports the
maximum over its channels with sign 0, and the top takes the largest of
the four.

3.5 Scale
---------

The scale is ``s = RNE(absmax / 7)`` in BF16.

* ``absmax = 0`` gives ``s = 0x0000``.
* Otherwise ``absmax = (128 + fa) * 2^(ea - 134)``. The exact quotient by 7 is
  rounded to 8 significant bits by RNE, which gives the biased exponent
  ``es`` and the fraction. ``es <= 0`` gives ``s = 0x0000`` (flushed). The
  sign is 0, and ``es`` never reaches 255.

The significand and the exponent step depend on ``fa`` alone, so a 128-entry
table indexed by ``fa`` gives both.

3.6 Reciprocal
--------------

The reciprocal is a 16-bit significand ``R`` with an exponent adjustment
``adj``, taken from a 128-entry table indexed by ``fs = s[6:0]``.

* ``s = 0`` gives ``R = 0``, and all values of the token quantize to 0.
* ``fs = 0`` gives ``R = 32768`` and ``adj = 1``.
* Otherwise ``R = RNE(2^23 / (128 + fs))`` and ``adj = 0``. The quotient is
  never a tie, and ``R`` lies from 32,897 to 65,028.

The reciprocal stands for ``r = R * 2^(111 - es + adj)``.

3.7 Quantization
----------------

The output is ``q = clamp(RNE(y * r), -7, 7)``. The product with the table
value defines ``q``, not the quotient ``y / s``, whose ties no finite ``r``
reproduces.

* ``y[14:0] = 0`` or ``s = 0`` gives ``q = 0``.
* Otherwise ``y = (-1)^sy * (128 + fy) * 2^(ey - 134)``. The unsigned 24-bit
  product is ``P = (128 + fy) * R`` and the shift is
  ``sh = 23 + es - adj - ey``. The magnitude is ``mag = RNE(P / 2^sh)``, and
  ``sh >= 25`` gives 0.
* ``q`` is ``+mag`` or ``-mag`` by the sign of ``y``, clamped to -7 and 7,
  in INT4 two's complement.

``sh`` is at least 19 when ``s`` was formed from the maximum of the same token. The
result must nevertheless be exact for any ``sh >= 1``, and the clamp covers
the rest.

4. Streams
==========

4.1 Activation Stream
---------------------

A token is ``d / 4`` beats on ``act_data``, where ``d`` is the hidden size
that the core has applied. There is no framing signal. The first beat after a
core reset, after a memory test, or after the last beat of a token starts a
token. The beats carry the channels in order, as shown below.

==============  ==========================
Bits            Content of beat ``t``
==============  ==========================
15 to 0         Channel ``4t``
31 to 16        Channel ``4t + 1``
47 to 32        Channel ``4t + 2``
63 to 48        Channel ``4t + 3``
==============  ==========================

Beats ``8k`` to ``8k + 7`` form channel block ``k``, which is rotated in
partition ``k mod 4``.

``act_ready`` is 0 in these cases:

* before a token's first beat, while admission is closed (section 4.5)
* during a token, while the datapath has no room, which is how a stall of the
  output stream reaches the source
* during a memory test
* during a core reset, and until the core has taken its first configuration
  after it

4.2 Coefficient Stream
----------------------

A coefficient set holds 16 blocks of 32 x 32 INT8 weights and is sent as
1,024 beats on ``coef_data``. Beat ``n`` is counted from the first beat after
a core reset, after a memory test, or after the last beat of the previous set.
It carries block ``b = n div 64``, half ``h = (n div 32) mod 2`` and column
``j = n mod 32``. Byte ``i`` of the beat (bits ``8i + 7`` to ``8i``) is
``W_b[16h + i][j]``. The beat is written to word ``64 * (b div 4) + 32h + j``
of the loading SRAM of partition ``b mod 4``.

A set is complete when its 1,024th beat is accepted. ``coef_ready`` is 0 in
these cases:

* while a completed set waits for a token to claim it (``set_pending`` in
  section 4.5)
* while the partition that the next beat goes to still computes with the set
  that the beat would overwrite
* during a memory test
* during a core reset, and until the core has taken its first configuration
  after it

4.3 Output Stream
-----------------

Each token leaves as ``d / 32`` beats on ``out_data`` in channel order, and
``out_last`` is 1 on the last beat. Beat ``k`` of a token holds channels
``32k`` to ``32k + 31``, with channel ``32k + n`` in bits ``4n + 3`` to
``4n`` as an INT4 value. Tokens leave in the order in which they were
accepted.

``out_ready`` may be held at 0 for any time. The output stream then fills the
reorder buffer and the partitions and finally holds ``act_ready`` at 0. No
beat is lost or repeated.

4.4 Scale Stream
----------------

Each token gives one scale on ``scale_data``, in token order. The scale of a
token is final before its first INT4 beat is offered. With ``scale_ready``
held at 1, the scale of a token leaves no later than the token's first output
beat.

The two streams never wait on each other. A sink may take a token's output
beats before its scale, or its scale before its beats. ``scale_ready`` may be
held at 0 for any time. Admission then stops after four open tokens
(section 4.5), and the output beats of those tokens still leave.

4.5 Admission and Order
-----------------------

A token is open from the transfer of its first beat until its scale is
transferred at the scale port. The first beat of a token is accepted only
while all of these hold:

* the core has applied ``enable = 1``
* a coefficient set is available, which means that at least one set has
  completed at the coefficient port since the last core reset or memory test
* no memory test runs
* fewer than four tokens are open

The four-entry scale FIFO therefore never overflows. Later beats of an
admitted token are accepted whenever the datapath has room.

The set that a token uses is decided by port order alone. A flag
``set_pending`` is set in the cycle in which the last beat of a set is
accepted. A token whose first beat is accepted in a later cycle while
``set_pending`` is 1 is tagged and clears the flag. A tagged token and the
tokens after it use the new set in all four partitions, until the next tagged
token. A token whose first beat is accepted in the same cycle as the last
beat of a set is not tagged and uses the set that was active before. After a
core reset or a memory test no token is admitted before the first set
completes, and the first token is tagged.

At most one completed set waits at any time. While ``set_pending`` is 1,
``coef_ready`` is 0. A partition also holds its coefficient input after the
256th word of a set until its compute has moved to that set and left the old
one, so beats of the next set wait until the old set is free in the partition
that they go to.

The compute has no bubble between tokens, at set swaps and buffer hand-overs
included. With both output readies held at 1 and all activation beats valid,
tokens of ``d`` channels are accepted one every ``8d / LANES`` cycles on
average.

5. Registers
============

5.1 APB Access
--------------

The registers are 32-bit words at the byte offsets below, decoded from
``paddr[11:2]``. ``pready`` is driven from a register. Each access has
exactly one wait state, and so takes three ``pclk`` cycles, except one held
across the end of ``presetn`` (section 7.3). ``pprot`` is ignored. ``pstrb`` selects the bytes written to a read-write register. Unused
bits read 0 and are ignored on writes, and write-only fields read 0. A read
has no side effect.

An access ends with ``pslverr = 1`` and writes nothing in these cases:

* ``paddr[1:0]`` is not 0
* the offset is not in the register map
* a write to ID, CAPS, STATUS or BIST_FAIL
* a write to HIDDEN while CTRL.enable is 1
* a write to HIDDEN of a value that is not a legal hidden size

A read that ends with an error returns 0. A legal hidden size is a multiple
of 128 from 1,024 to 8,192, checked on the value that the write would leave
in HIDDEN after ``pstrb`` has been applied.

5.2 Register Map
----------------

The register map is given in the table below. Offsets from 0x020 upward
are not mapped.

======  =========  =====  =======  ======  ==========  ===============================================
Offset  Register   Bits   Field    Access  Reset       Description
======  =========  =====  =======  ======  ==========  ===============================================
0x000   ID         31:8   id       RO      0x525150    Block identifier
0x000   ID         7:0    rev      RO      0x03        Metal revision: 0x01 for the base layers alone,
                                                       0x02 from release 1.3, 0x03 from release 1.4
0x004   CAPS       7:0    lanes    RO      LANES       MAC lanes in each partition (16 or 8)
0x004   CAPS       11:8   parts    RO      4           Partitions
0x004   CAPS       15:12  fifo     RO      4           Depth of the scale FIFO
0x008   CTRL       0      enable   RW      0           Core enable
0x00C   HIDDEN     13:0   hidden   RW      4096        Hidden size ``d`` in channels
0x010   STATUS     0      applied  RO      0           The core has taken the current CTRL and HIDDEN
0x010   STATUS     1      idle     RO      0           The core has applied ``enable = 0`` and is drained
0x010   STATUS     2      set      RO      0           A coefficient set is active or available
0x010   STATUS     3      busy     RO      0           A memory test runs
0x010   STATUS     4      done     RO      0           A memory test has completed since the core reset
0x010   STATUS     5      pass     RO      0           All 18 fail bits are 0, valid with ``done``
0x014   ERROR      0      special  RW1C    0           An infinity or NaN was seen at the input
0x014   ERROR      1      refused  RW1C    0           A memory-test start was refused
0x014   ERROR      2      zero     RW1C    0           The scale loop formed a scale of 0
0x018   BIST_CTRL  0      start    WO      0           Writing 1 requests a memory test
0x01C   BIST_FAIL  15:0   part     RO      0           Partition ``p``, macro ``m`` at bit ``4p + m``
0x01C   BIST_FAIL  16     rob0     RO      0           ``u_rob0`` failed
0x01C   BIST_FAIL  17     rob1     RO      0           ``u_rob1`` failed
======  =========  =====  =======  ======  ==========  ===============================================

In BIST_FAIL the macro index ``m`` is 0 for ``u_coef0``, 1 for ``u_coef1``,
2 for ``u_tok0`` and 3 for ``u_tok1``. The fail bits are valid while
STATUS.done is 1 and are cleared when a test starts.

STATUS is a synchronized copy of the core's state. A read that completes
more than 4 ``pclk`` periods after the core's state changes returns the new
value, and more than 5 for ``done`` and ``pass``. A read taken while a bit
changes returns either value.

ERROR.special is set when the scale loop combines the maxima of a token that
had an infinity or NaN input, and it reads 1 at the latest eight ``pclk``
periods after that token's scale leaves the scale port. A token without such
an input never sets it. ERROR.refused is set when the core refuses a
memory-test start. ERROR.zero is set when the scale loop forms a scale of 0
(``s = 0x0000``, section 3.5), from a token whose values are all zero or one
whose scale was flushed, and it reads 1 at the latest eight ``pclk`` periods
after that token's scale leaves the scale port. A token with a nonzero scale
never sets it. Writing 1 to a bit of ERROR, with ``pstrb[0]`` set, clears
it. An event in the same cycle as its clear sets the bit. Neither reset
alone sets an ERROR bit, and ``rst_n`` alone clears none (section 7.2).

ID reads 0x52515003. Its bits 7:0 count the metal revision: 0x01 for the
base layers of release 1.2, 0x02 from the metal-only change that added
ERROR.zero (release 1.3), and 0x03 from the one that keeps a core reset
from setting ERROR.special (release 1.4). A later change in metal alone
counts them up.

5.3 Configuration Transfer
--------------------------

CTRL and HIDDEN are held in the ``pclk`` domain, and the core works from its
copy of ``enable`` and ``d``. A write that changes either register starts
a transfer of both values to the core through a request and acknowledge
handshake. The end of either reset starts one too, so the core always ends
up with the register values.

The core takes a received pair at a token boundary, when no token is partly
accepted at the activation port. If the pair changes ``d``, the core takes it
only once it is drained, with no token in flight anywhere. Until then it
clears its own enable at that token boundary, so admission stops and the
drain cannot be held off by a stream that keeps coming. Taking
``enable = 0`` stops admission, and tokens already admitted finish. Every
token keeps the ``d`` under which it was admitted, because its block count
travels with its first beat.

STATUS.applied is 1 once the core has acknowledged the values of the last
write. It is 0 from any write that changes CTRL or HIDDEN, and from the end of
either reset, until that acknowledge.

6. Memory Test
==============

Writing 1 to BIST_CTRL.start, with ``pstrb[0]`` set, sends a start request
to the core. The core takes the start only while no token is in flight
anywhere (no partly accepted token, the datapath, the partitions, the reorder
buffer and the scale FIFO empty), the coefficient loader holds no beat (from
its acceptance until its partition takes it, 3 core cycles unless the
partition holds its input, section 4.5), and no test runs. Otherwise the core refuses the start, sets ERROR.refused and
changes nothing else, so STATUS.done, STATUS.pass and BIST_FAIL keep the
previous result.

When a test starts, STATUS.done and BIST_FAIL clear and STATUS.busy rises.
Every coefficient set is discarded, whether active, pending or partly loaded.
``set_pending``, the beat counter of the coefficient port and the load
counter of each partition restart. During the test ``act_ready`` and
``coef_ready`` are 0. The test runs March C- on all 18 macros in parallel
with a solid background, as listed below. STATUS.busy is up for 2,576 core
cycles after the start is taken: 256 + 4 x 512 + 256 cycles of operations
(10 a word) and a drain of 16.

====  ===========  ======================
Step  Order        Operations
====  ===========  ======================
1     up           write 0
2     up           read 0, write 1
3     up           read 1, write 0
4     down         read 0, write 1
5     down         read 1, write 0
6     up           read 0
====  ===========  ======================

At the end STATUS.busy falls and STATUS.done rises, with STATUS.pass and
BIST_FAIL valid. No set is active after the test. ``coef_ready`` rises for a
whole new set, and no token is admitted until that set completes.

7. Resets
=========

7.1 Minimum Length
------------------

Each reset must be held low for at least 8 periods of ``clk`` and 4 periods
of ``pclk``, whichever is longer, with both clocks running. This is 40 ns at
the functional clocks. A shorter pulse is not supported.

7.2 Effect of Each Reset
------------------------

The effect of each reset is given in the table below.

==================  ============================================  ============================================
Item                ``rst_n`` alone                               ``presetn`` alone
==================  ============================================  ============================================
Core state          All cleared (sets, tokens in flight, scale    Kept, and the core runs on
                    FIFO, reorder buffer, memory test and its
                    result)
Core configuration  ``enable = 0`` and ``d = 4096`` until the     Receives the register reset values, taken
                    pair is resent                                as in section 5.3
Registers           Kept                                          CTRL, HIDDEN and ERROR (all three bits)
                                                                  take their reset values
Transfers           Both sides return to idle, pair resent        Both sides return to idle, pair resent
STATUS.applied      0 until the resent pair is taken              0 until the resent pair is taken
STATUS              0 in reads that complete more than 5          0 in reads that complete up to 7 ``pclk``
                    ``pclk`` periods after ``rst_n`` falls,       periods after ``presetn`` ends. Reads that
                    during the reset, and in reads that complete  complete more than 8 periods after it show
                    up to 4.2 ``pclk`` periods after it ends.     the core's state, and more than 9 for done
                    Reads that complete more than 5 ``pclk``      and pass. In an idle core the whole value
                    periods and 3 ``clk`` periods after it ends   returns within 12 periods
                    show the core's state, and in an idle core
                    the whole value returns within 9.3 periods
ERROR               The reset sets and clears no bit. An event    The reset sets no bit afterwards. An event
                    still crossing is lost (see below)            while ``presetn`` is asserted is lost, and
                                                                  one within 3 ``pclk`` periods and 3 ``clk``
                                                                  periods after it ends (32.5 ns at the
                                                                  functional clocks) may be lost
Streams             Transfers complete at up to the first four    The core runs on with its configuration
                    rising edges of ``clk`` after ``rst_n``       until the reset values reach it, 5 to 7
                    falls (three at the activation and            ``pclk`` periods after ``presetn`` ends.
                    coefficient ports). After that                Admission stops at the first token
                    ``act_ready``, ``coef_ready``, ``out_valid``  boundary after that
                    and ``scale_valid`` are 0 until the core
                    takes its first configuration
APB                 Live, accesses complete normally              Accesses complete at up to the third
                                                                  rising edge of ``pclk`` after ``presetn``
                                                                  falls. After that ``pready`` is 0
==================  ============================================  ============================================

The times after a reset in the table and below come from simulation of the
RTL at the functional clocks, with both clocks running. A synchronizer whose
first stage samples a changing input can take one edge more in the device.

No port accepts a transfer while the logic behind it is in reset. Each
reset acts once it has passed its synchronizer. A stream transfer can still
complete at up to the first four rising edges of ``clk`` after ``rst_n``
falls (three at the activation and coefficient ports, whose ready flops
fall one edge before ``out_valid`` and ``scale_valid``), and an APB access
at up to the third rising edge of ``pclk`` after ``presetn`` falls. After
that the activation and coefficient ports stay not ready and the output
and scale ports offer nothing until the core reset has ended, and APB
completes no access until ``presetn`` has ended.

A memory-test start written while the handshake between the registers and
the core is held in reset, that is while ``rst_n`` alone is asserted and in
the first ``pclk`` cycles after either reset ends, is kept by the registers
and sent to the core once the handshake leaves its reset.
It then runs or is refused as in section 6, so ERROR.refused or
STATUS.busy follows it. A start that is already crossing to the core when a
reset reaches the registers, and a start kept by the registers when
``presetn`` is asserted, are lost without an answer. A start whose write
completes at one of the first four rising edges of ``pclk`` after
``rst_n`` falls can still be crossing then, because the core reset reaches
the registers through the core's synchronizer and then the registers' own.
The SRAM contents survive a core reset but are never read as valid data
afterwards.

An event that is still crossing from the core to the registers is core
state, and ``rst_n`` alone clears it with the rest. ERROR.special or
ERROR.zero may therefore stay 0 for a token whose scale left the scale
port less than one ``pclk`` period before ``rst_n`` is asserted, and
ERROR.refused for a memory-test start that the core refused less than
about 30 ``clk`` cycles before. A bit that is already set is kept.

With both resets together the block starts from its reset state. The
registers hold their reset values, the core is disabled with ``d = 4096``,
and the pair is sent once both resets have ended.

7.3 First Access After a Reset
------------------------------

An APB access that begins right after ``presetn`` rises is held with
``pready = 0`` until the synchronized reset has ended, and then completes
normally. A memory-test start written as the first access after either
reset runs, or is refused, as any other start does (section 7.2).
Activation or coefficient beats held valid through a core reset are first
accepted once the core has taken its first configuration, and activation
beats additionally wait for ``enable = 1`` and a completed set.

8. Requests That Meet
=====================

The outcome of each case in which two requests meet on one resource, or the
statement that their order is free, is given below.

+------------------------------------------+------------------------------------------------------------------------+
| Case                                     | Outcome                                                                |
+==========================================+========================================================================+
| Last beat of a set and a token's first   | The token is not tagged and uses the previous set. The next token      |
| beat in the same cycle                   | accepted while the set is pending is tagged.                           |
+------------------------------------------+------------------------------------------------------------------------+
| First token whose first beat comes one   | The token is tagged and uses the new set.                              |
| or more cycles after the last beat of a  |                                                                        |
| set                                      |                                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Tagged token at a partition before the   | The partition holds the token's first block until its loading SRAM     |
| last words of its set are written there  | holds all 256 words, then swaps sets at that token.                    |
+------------------------------------------+------------------------------------------------------------------------+
| Beats of the next set while a partition  | That partition's ``coef_ready`` stays 0 until its compute has left the |
| still computes with the old set          | old set. Later beats wait behind it in order.                          |
+------------------------------------------+------------------------------------------------------------------------+
| Memory-test start with a token in        | Refused. ERROR.refused is set and nothing else changes.                |
| flight, a beat in the loader, or a test  |                                                                        |
| running                                  |                                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Memory-test start with a set pending or  | The test starts. Every set is discarded, and the next coefficient beat |
| partly loaded                            | accepted is beat 0 of a new set.                                       |
+------------------------------------------+------------------------------------------------------------------------+
| Coefficient beat accepted while a start  | Free order. Either the start is refused and the set continues, or the  |
| is evaluated                             | test starts and the beat belongs to the discarded set.                 |
+------------------------------------------+------------------------------------------------------------------------+
| Configuration pair and a token's first   | Free order. A token whose first beat is accepted completes under the   |
| beat in the same cycle                   | ``d`` with which it was admitted.                                      |
+------------------------------------------+------------------------------------------------------------------------+
| Write to CTRL or HIDDEN while a transfer | The write completes at once. The latest pair is sent after the         |
| is in flight                             | acknowledge of the transfer in flight, so the core may take an         |
|                                          | intermediate pair but ends with the last values written.               |
+------------------------------------------+------------------------------------------------------------------------+
| Second start written while a start is    | Written before the acknowledge of the first start has returned to the  |
| still crossing to the core               | registers, up to 5 ``pclk`` periods after the first start's write:     |
|                                          | merged with it. At most one test runs and no error is flagged. Written |
|                                          | 6 or more periods after it: it meets the running test and is refused.  |
+------------------------------------------+------------------------------------------------------------------------+
| Clear of an ERROR bit and its event in   | The bit is set.                                                        |
| the same cycle                           |                                                                        |
+------------------------------------------+------------------------------------------------------------------------+
| Either reset during a transfer           | Both sides return to idle, and the whole pair is sent again after the  |
|                                          | reset ends.                                                            |
+------------------------------------------+------------------------------------------------------------------------+


9. Partition Ports
==================

9.1 Ports
---------

The ports of ``rqp_part`` are listed below. Every port is on ``clk``. Every
input except ``clk`` and the scan ports is registered at the partition
boundary, and each output comes straight from a flop. The partition has no
configuration port, because each token's block count travels with its first
beat and the memory-test port carries the test controls.

=================  =====  ====  ==========================================================
Port               Width  Dir   Description
=================  =====  ====  ==========================================================
``clk``            1      in    Core clock
``rst_n``          1      in    Synchronous reset, synchronized and pipelined at the top
``in_data``        64     in    Four BF16 channels, eight beats a block
``in_valid``       1      in    Activation beat valid
``in_ready``       1      out   Activation beat accepted
``in_start``       1      in    With the partition's first beat of a token
``in_swap``        1      in    With ``in_start``, the token uses the pending set
``in_blocks``      7      in    With ``in_start``, the partition's blocks in the token, ``d / 128``
``coef_data``      128    in    Coefficient word, shared by the four partitions
``coef_addr``      8      in    Word address in the loading SRAM
``coef_valid``     1      in    Coefficient word valid, one for each partition
``coef_ready``     1      out   Coefficient word accepted
``max_data``       16     out   Local absolute maximum of the token, BF16 with sign 0
``max_special``    1      out   With ``max_valid``, the token had an infinity or NaN here
``max_valid``      1      out   One cycle a token, in token order
``recip_scale``    16     in    Scale ``s`` of the token, 0 means zero output
``recip_sig``      16     in    Reciprocal significand ``R``
``recip_valid``    1      in    One cycle a token, in token order
``quant_data``     32     out   Eight INT4 values
``quant_valid``    1      out   INT4 word valid
``quant_ready``    1      in    INT4 word accepted
``bist_active``    1      in    Memory test runs, functional state held and sets discarded
``bist_ce``        1      in    Test access
``bist_we``        1      in    Test write
``bist_addr``      8      in    Test address
``bist_wdata``     1      in    Background bit, replicated to 128
``bist_cmp``       1      in    This read is compared
``bist_expect``    1      in    Expected background bit of the read
``bist_fail``      4      out   Sticky fail bits ``{u_tok1, u_tok0, u_coef1, u_coef0}``
``scan_en``        1      in    Scan shift enable
``scan_in``        8      in    Scan chain inputs
``scan_out``       8      out   Scan chain outputs
=================  =====  ====  ==========================================================

9.2 Rules
---------

``in_blocks`` is ``d / 128``, from 8 to 64. ``max_valid`` and ``recip_valid``
come once for each token, in token order, and ``recip_`` may arrive while the
partition already computes later tokens.

``coef_ready`` falls after the 256th word of a set and rises once compute has
moved to that set and left the old one. A token with ``in_swap`` set uses the
pending set, and the partition holds its first block until all 256 words of
that set are written.

For each of its blocks ``k = p, p + 4, ...`` partition ``p`` sends four words
on ``quant_data``. Word ``w`` of block ``k`` holds channels ``32k + 8w`` to
``32k + 8w + 7``, with channel ``32k + 8w + n`` in bits ``4n + 3`` to ``4n``.
A token gives ``4 * d / 128`` words from each partition.

``bist_cmp`` and ``bist_expect`` are asserted in the same cycle as the read
they refer to (``bist_ce = 1`` and ``bist_we = 0``), and the partition delays
them to the read data.
