Cloudbank-NOC interface specification
=====================================

Cloudbank-NOC connects four host communication interfaces, the Ethernet gateway and the memory-subsystem bridge
through a 6x6 time-triggered crossbar. Every word moves in a slot that the schedule assigns to one source and one
destination at an instant of the global time, so nothing at the ports arbitrates or waits for a peer. This document
defines what you see at the pins and registers of ``cloudbank_noc``. It is written so that you can build the RTL or
a testbench from it alone.

The parameter ``PORTS`` (8 in this implementation, legal 8 to 24) sets the number of message ports in each interface. Every
per-port table below is indexed by ``p`` from 0 to ``PORTS - 1``.

This document describes the RTL of release 1.2. The RTL of earlier releases differs from it in the places that the
README lists under "Releases and known defects".

Ports
-----

Nodes are numbered 0 to 3 for the host interfaces, 4 for the gateway and 5 for the bridge. ``N`` below stands for
0 to 3. Every output is driven from a register, and every input is registered before any logic that also depends
on another input.

==========================  =====  =====  ==========  ==============================================================
Port                        Dir    Width  Clock       Meaning
==========================  =====  =====  ==========  ==============================================================
``clk_noc``                 in     1      ..          NoC clock, 8 ns
``clk_host``                in     1      ..          host clock of all four interfaces, 10 ns, asynchronous to the others
``pclk``                    in     1      ..          APB clock, 20 ns, asynchronous to the others
``noc_rst_n``               in     1      async       NoC domain reset, active low, taken in through a reset synchronizer
``host_rst_n``              in     1      async       host domain reset of all four interfaces, active low, taken in likewise
``presetn``                 in     1      async       APB domain reset, active low, taken in likewise
``hostN_hsel``              in     1      clk_host    AHB-Lite slave select
``hostN_haddr``             in     11     clk_host    byte address bits [12:2] (bits [1:0] are not decoded)
``hostN_htrans``            in     2      clk_host    transfer type (IDLE, BUSY, NONSEQ, SEQ)
``hostN_hwrite``            in     1      clk_host    1 for a write
``hostN_hsize``             in     3      clk_host    transfer size, only 3'b010 (word) is legal
``hostN_hwdata``            in     32     clk_host    write data, data phase
``hostN_hready``            in     1      clk_host    bus ready, qualifies the address phase
``hostN_hreadyout``         out    1      clk_host    slave ready
``hostN_hresp``             out    1      clk_host    1 for ERROR
``hostN_hrdata``            out    32     clk_host    read data, valid in the last data-phase cycle of an OKAY read
``hostN_irq``               out    1      clk_host    interrupt, level, active high
``gw_out_data``             out    32     clk_noc     word from the NoC to the gateway
``gw_out_valid``            out    1      clk_noc     ``gw_out_data`` carries a word
``gw_out_ready``            in     1      clk_noc     gateway takes the word, must be high through every slot to node 4
``gw_out_first``            out    1      clk_noc     first window cycle of a slot to the gateway
``gw_out_port``             out    5      clk_noc     destination port of the slot, held through the window
``gw_in_data``              in     32     clk_noc     word from the gateway to the NoC
``gw_in_valid``             in     1      clk_noc     ``gw_in_data`` carries a word
``gw_in_ready``             out    1      clk_noc     1 while the NoC domain is out of reset
``gw_req_valid``            out    1      clk_noc     slot request to the gateway as a source, one cycle (E0 - 3)
``gw_req_port``             out    5      clk_noc     source port of the requested slot
``gw_req_length``           out    12     clk_noc     length of the requested slot in words
``br_*``                    ..     ..     clk_noc     bridge link (node 5), the same eleven signals as ``gw_*``
``tref_valid``              in     1      clk_noc     time reference operation strobe
``tref_op``                 in     2      clk_noc     operation: 0 rate, 1 offset, 2 set, 3 reserved
``tref_value``              in     64     clk_noc     operand of the operation
``tref_time``               out    64     clk_noc     global time, integer ticks, the readers' copy R(n)
``apb_psel``                in     1      pclk        APB select
``apb_penable``             in     1      pclk        APB enable (access phase)
``apb_pwrite``              in     1      pclk        1 for a write
``apb_paddr``               in     10     pclk        byte address bits [11:2]
``apb_pwdata``              in     32     pclk        write data
``apb_prdata``              out    32     pclk        read data, valid with ``apb_pready``
``apb_pready``              out    1      pclk        transfer complete
``apb_pslverr``             out    1      pclk        transfer refused, valid with ``apb_pready``
``scan_en``                 in     1      tester      scan shift enable, also the test enable of every clock gate
``scan_mode``               in     1      tester      scan mode, bypasses the reset synchronizers
``scan_in``                 in     8      tester      scan chain inputs
``scan_out``                out    8      tester      scan chain outputs, tied low in the RTL
==========================  =====  =====  ==========  ==============================================================

Cycle convention
~~~~~~~~~~~~~~~~

Cycle ``n`` is the ``clk_noc`` period that begins at rising edge ``n``. A register said to be loaded "at E0 + k" is
loaded at the edge that ends cycle E0 + k and holds its value during cycle E0 + k + 1. A pin value "in cycle n" is
the value that the receiving register samples at the edge ending cycle ``n``.

``T(n)`` is the integer part (64 bits) of the time register during cycle ``n``. Every reader of the time (the four
interfaces, the six guardians, the system links and ``tref_time``) holds ``R(n) = T(n - 5)``, five register stages
behind the time register, so all readers agree in every cycle. The position within the cluster cycle is the low
``k`` bits of the time.

E0 of a slot is the first cycle ``n`` in which the low ``k`` bits of ``R(n)`` reach or pass the slot instant. The
dispatcher compares the time register itself, in cycle E0 - 5, and every later stage counts cycles, not ticks. It
reads bits 52 to 32 from a copy of its own that loads the same next value as the time register, so that the copy can be
placed at the dispatcher. The copy always equals the time register.

========  ====================================================================================================
Edge      Register loaded at the edge that ends the cycle
========  ====================================================================================================
E0 - 5    dispatcher command register
E0 - 4    command at the source, the crossbar slice and the guardian; ``*_req_*`` output registers
E0 - 3    source send decision, TX port B address and enable registers
E0 - 2    TX SRAM read
E0 - 1    read register at the SRAM pins
E0        source link register (drives the source bus); for a link source, ``*_in_*`` captured here
E0 + 1    repeater register of the channel half
E0 + 2    crossbar slice register (6:1 multiplexer)
E0 + 3    guardian output register
E0 + 4    destination input register
E0 + 5    RX port B write registers, or the system output register
E0 + 6    RX SRAM write of the first word; for a system output the first word is on the pins in cycle E0 + 6
========  ====================================================================================================

The slot latency is 6 cycles on every source and destination pair: from E0 to the cycle in which the first word
is on a system output, or to the edge at which it is written into an RX buffer. The words of a slot follow one per
cycle, so word ``w`` (0 to ``length - 1``) takes the same stages ``w`` cycles later.

For ``clk_host`` and ``pclk`` accesses, cycle ``A`` is the address phase of an AHB transfer and cycle ``S`` the
setup phase of an APB transfer. The data phase starts in cycle ``A + 1``, the access phase in ``S + 1``.

Host interface
--------------

Each of the four interfaces is an AHB-Lite slave on ``clk_host`` with a 13-bit byte address space. Only word
transfers exist. A transfer is sampled at the end of address phase ``A`` when ``hsel``, ``hready`` and
``htrans[1]`` (NONSEQ or SEQ) are high. NONSEQ and SEQ are handled alike, so bursts are accepted as a sequence of
single transfers.

Wait states
~~~~~~~~~~~

The address-phase inputs are registered before they are decoded and ``hreadyout`` comes from a register, so every
data phase of this slave has at least one wait state. In a data phase of this slave ``hreadyout`` follows the
table below. In any other cycle it is low if ``hsel`` was high in the cycle before, and high otherwise, so a data
phase always begins with ``hreadyout`` low. An IDLE or BUSY transfer with
``hsel`` high gets one wait state and OKAY, which is the one departure from the AHB-Lite rule of a zero-wait
response to IDLE. ``hresp`` is low outside an ERROR response.

====================================================  ===========  ===============================================
Access                                                Wait states  Response
====================================================  ===========  ===============================================
IDLE or BUSY with ``hsel`` high                       1            OKAY in A + 2
register read or write (except the rows below)        1            OKAY in A + 2, ``hrdata`` valid in A + 2
buffer write                                          1            OKAY in A + 2, SRAM written at the edge ending A + 2
buffer read (TX or RX)                                4            OKAY in A + 5, ``hrdata`` valid in A + 5
``NBW`` counter read                                  3            OKAY in A + 4
handshake access (``TIME_SNAP``, ``COUNT``)           4 to 10      OKAY, or ERROR if the NoC domain enters reset
refused access                                        1            ERROR in A + 2 and A + 3
write to ``CFG``, ``RING_CMD`` or ``FLIP``             2            OKAY in A + 3, or ERROR in A + 3 and A + 4
====================================================  ===========  ===============================================

A transfer refused for its ``hsize`` gets the refused-access timing at every address.

An ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout``
high. ``hwdata`` is sampled at the edge that ends A + 1. ``hrdata`` is zero in every cycle except the last cycle of
an OKAY read.

The ``NBW`` counter is read from the output of its synchronizer at the edge ending A + 3. The value returned
therefore includes every counter change that the NoC side made at least one ``clk_noc`` cycle before the edge ending
A + 1. Because the NoC side makes the counter odd one cycle before it writes the first word, a counter read that
follows a buffer read sees every write that the buffer read could have seen.

Address map
~~~~~~~~~~~

===============  ==================================================================================================
Byte address     Contents
===============  ==================================================================================================
0x0000-0x00FF    global registers
0x0100-0x0FFF    per-port registers, port ``p`` at 0x0100 + 0x20 * p (up to 0x03FF for 24 ports)
0x1000-0x17FF    TX buffer, word ``w`` (0 to 511) at 0x1000 + 4 * w, read and write
0x1800-0x1FFF    RX buffer, word ``w`` at 0x1800 + 4 * w, read only
===============  ==================================================================================================

A read of an address in the register range that names no register (a reserved offset, or a port ``p >= PORTS``)
returns zero with OKAY. A write there, or to a read-only register, is ignored with OKAY. A read of a write-only
register (``TIME_SNAP``, ``RING_CMD``, ``FLIP``) returns zero with OKAY and the timing of a register read.

Global registers
~~~~~~~~~~~~~~~~

========  ==============  ==========  ======  ======  ===============================================================
Address   Name            Bits        Reset   Access  Meaning
========  ==============  ==========  ======  ======  ===============================================================
0x000     ``INFO``        [7:0]       PORTS   RO      number of message ports
..        ..              [9:8]       N       RO      interface index
0x004     ``CTRL``        [0]         0       RW      ``IRQ_EN``: global interrupt enable
..        ..              [8]         0       RO      ``NOC_UP``: the NoC domain is out of reset, as synchronized
0x008     ``IRQ_STATUS``  [23:0]      0       W1C     ``RX[p]``: receive port ``p`` committed a message (bits ``>= PORTS`` read 0)
..        ..              [24]        0       W1C     ``LENGTH_ERROR``: a length error was counted on any port
..        ..              [25]        0       W1C     ``SHORT_MESSAGE``: a short message was counted on any port
..        ..              [26]        0       W1C     ``OVERFLOW``: a ring overflow was counted on any port
..        ..              [27]        0       W1C     ``FLIP_DONE``: a flip of any send state port was acknowledged
..        ..              [28]        0       W1C     ``NOC_RESET``: the NoC domain entered reset
0x00C     ``IRQ_MASK``    [28:0]      0       RW      enables the ``IRQ_STATUS`` bit of the same position
0x010     ``TIME_SNAP``   ..          ..      WO      any write takes a time snapshot (handshake access)
0x014     ``TIME_LO``     [31:0]      0       RO      snapshot, bits [31:0]
0x018     ``TIME_HI``     [31:0]      0       RO      snapshot, bits [63:32]
0x01C     ``ERR_COUNT``   [15:0]      0       RO/WC   ERROR responses given by this interface, saturating; any write clears
========  ==============  ==========  ======  ======  ===============================================================

``hostN_irq`` is a register loaded with ``IRQ_EN`` and the OR of ``IRQ_STATUS & IRQ_MASK``. A status bit that is
set and written with one in the same cycle stays set, so no event is lost. The bits are set from the NoC side
through synchronizers. ``RX[p]`` is set when the synchronized ``NBW`` counter of a receive state port becomes even
with a new value, or when the synchronized write pointer of a receive event port advances. The error bits are set
from a 3-bit Gray event count per kind that the NoC side advances in every cycle in which it counts such an error.
Each bit is set at most 5 ``clk_host`` cycles after the ``clk_noc`` edge that commits the message or counts the
error, and ``irq`` follows one cycle later. If the NoC domain enters reset before the event has crossed, the bit
can stay clear.

A write to ``TIME_SNAP`` crosses to the NoC domain, which captures ``R(n)`` (the value on ``tref_time``) in the
cycle in which it serves the request. ``TIME_LO`` and ``TIME_HI`` hold that value when the write completes. The
host extends a 32-bit receive timestamp with ``TIME_HI``, which is unambiguous for 34 s.

Per-port registers
~~~~~~~~~~~~~~~~~~

Port ``p`` occupies 0x0100 + 0x20 * p to 0x011C + 0x20 * p. The offsets below are from that base.

======  ============  ==========  ======  ======  ===================================================================
Offset  Name          Bits        Reset   Access  Meaning
======  ============  ==========  ======  ======  ===================================================================
0x00    ``CFG``       [0]         0       RW      ``ENABLE``
..      ..            [1]         0       RW      ``DIR``: 0 receive, 1 send
..      ..            [2]         0       RW      ``TYPE``: 0 state, 1 event
..      ..            [6:4]       0       RW      ``DEPTH``: an event port's ring has 2^DEPTH entries (1 to 128)
..      ..            [16:8]      0       RW      ``BASE``: first word of the port's region in its buffer
..      ..            [28:20]     0       RW      ``LENGTH``: message length in words, 1 to 511 (0 matches no slot)
0x04    ``STATE``     [0]         0       RO      ``ACTIVE``: the NoC side has adopted ``ENABLE`` (synchronized)
..      ..            [1]         0       RO      ``IN_USE``: send state buffer that the NoC side reads (0 or 1)
..      ..            [2]         0       RO      ``FLIP_PENDING``: a flip was requested and not yet acknowledged
0x08    ``NBW``       [15:0]      1       RO      non-blocking-write counter of a receive state port, wraps at 2^16
..      ..            [19:16]     0       RO      ``NOC_RESETS``: NoC reset releases seen by the host domain, modulo 16
0x0C    ``RING``      [7:0]       0       RO      ring read pointer, modulo 256
..      ..            [15:8]      0       RO      ring write pointer, modulo 256
..      ..            [19:16]     0       RO      ``NOC_RESETS``, as in ``NBW``
0x10    ``RING_CMD``  [0]         ..      WO      write 1 to advance the host's own ring pointer by one
..      ..            [19:16]     ..      WO      ``NOC_RESETS`` as read from ``RING``; a write whose value differs is refused
0x14    ``FLIP``      [0]         ..      WO      write 1 to request a flip of a send state port
0x18    ``COUNT``     [7:0]       0       RO/WC   length errors, saturating at 255
..      ..            [15:8]      0       RO/WC   short messages, saturating at 255
..      ..            [23:16]     0       RO/WC   ring overflows, saturating at 255; any write clears all three (handshake access)
======  ============  ==========  ======  ======  ===================================================================

Unlisted bits read zero. The port's region starts at ``BASE`` in the TX buffer for a send port and in the RX
buffer for a receive port, and word addresses inside it are taken modulo 512. You must keep the regions of the
ports of one buffer apart, because the hardware does not compare them.

=============  ============================  =================================================================
Port kind      Region size in words          Layout
=============  ============================  =================================================================
receive state  LENGTH + 1                    message at BASE, receive timestamp at BASE + LENGTH
receive event  2^DEPTH * (LENGTH + 1)        entry ``e`` at BASE + e * (LENGTH + 1), timestamp last
send state     2 * LENGTH                    buffer 0 at BASE, buffer 1 at BASE + LENGTH
send event     2^DEPTH * LENGTH              entry ``e`` at BASE + e * LENGTH
=============  ============================  =================================================================

The ``RING`` pointers count messages. Entry ``e`` of a ring is ``pointer mod 2^DEPTH``. A ring holds
``(write - read) mod 256`` messages, is empty when the pointers are equal and full when it holds 2^DEPTH. For a
receive ring the NoC side owns the write pointer and the host the read pointer. For a send ring the host owns the
write pointer and the NoC side the read pointer. The pointer owned by the other domain is read through its
synchronizer, so it can be up to 4 ``clk_host`` cycles old. The ``COUNT`` fields are 8 bits wide, not 16,
because there are three of them for every port of all four interfaces.

Configuration and enable
~~~~~~~~~~~~~~~~~~~~~~~~

``CFG`` may be changed only while the port is off, which means ``ENABLE`` and ``ACTIVE`` both read 0. A write that
sets ``ENABLE`` may also set every other field in the same write. While the port is on, a write with bit 0 clear
clears ``ENABLE`` and leaves the other fields unchanged, and a write with bit 0 set is refused.

The NoC side makes the port active when it sees the synchronized ``ENABLE`` high and inactive when it sees it low,
but only in a cycle in which no slot holds the port. A slot takes the setting of its decision cycle, which is E0 - 3
at a source and E0 + 5 at a destination. It uses the port only if the port is active in that cycle and is not made
inactive at the edge that ends it, so a change at any earlier edge applies to the slot and a change at that edge
leaves the port off for it. A slot that sends, or that starts a message, holds its port from its decision cycle to
its last buffer access, which is the read of its last word at a source and the timestamp write at the edge ending E0
+ 6 + length at a destination. Except at a reset of the host domain, ``ACTIVE`` never changes while a slot holds the
port, so once ``ACTIVE`` reads 0 no slot reads or writes the port's buffer or moves its pointers. A slot that sends
or writes nothing (an idle slot, a length error, an overflow, an empty send ring or a send state port without a
message) does not hold the port. The NoC side keeps no copy of the other fields. It reads them from ``CFG`` in the
host domain without a synchronizer and acts on them only while the port is active and when it makes the port active,
which is why ``CFG`` may change only while the port is off. Registers of the NoC side that sample the fields of a
port that is off can catch a change in mid-cycle, and their values are not used. ``ACTIVE`` follows ``ENABLE``
within 12 ``clk_host`` cycles when no slot holds the port. Disabling a port does not move its ring pointers, its
``NBW`` counter or its buffer select, so you must drain a ring before you give it another ``DEPTH`` or ``LENGTH``.
It does clear the message-present flag of a send state port.

Refused host accesses
~~~~~~~~~~~~~~~~~~~~~

Every refused access gets the two-cycle ERROR response, changes nothing and is counted in ``ERR_COUNT``.

===============================================================  ==================================================
Access                                                           Refused when
===============================================================  ==================================================
any transfer                                                     ``hsize`` is not 3'b010
write to the RX buffer                                           always
write to the TX buffer                                           the word lies in the buffer in use of a send state port that is on, or in either buffer of a send state port whose ``FLIP_PENDING`` is 1
write to ``CFG`` with bit 0 set                                  ``ENABLE`` or ``ACTIVE`` reads 1
write to ``CFG`` with bit 0 clear                                ``ENABLE`` reads 0 and ``ACTIVE`` reads 1
write of 1 to ``RING_CMD``                                       the port is not an event port, a receive ring is empty, a send ring is full, ``NOC_UP`` is 0, the write is judged in the rise cycle of ``NOC_UP`` ("Resets of one domain"), or bits [19:16] differ from ``NOC_RESETS``
write of 1 to ``FLIP``                                           the port is not a send state port, ``FLIP_PENDING`` is 1, or ``NOC_UP`` is 0
``TIME_SNAP`` write, ``COUNT`` read or write                     ``NOC_UP`` is 0, or the NoC domain enters reset before it answers
===============================================================  ==================================================

Empty and full are judged from the host's own pointer and the synchronized pointer of the NoC side, so they are
conservative. Buffer reads, ``NBW`` and ``RING`` reads are never refused. While the NoC domain is in reset they
return the buffer contents and the reset values of the crossing state.

APB register block
------------------

The APB slave runs on ``pclk`` but every register it shows lives in the NoC domain. ``cbn_apb_regs`` registers the
APB inputs at the end of the setup phase ``S`` and, in ``S + 1``, sends the address, the write data and the
direction to the NoC domain with a toggle request. The NoC side performs the access, holds the read data stable and
returns a toggle acknowledge. ``apb_pready`` is low from ``S + 1`` until the acknowledge has crossed back.

==========================================================  ===========  ========================================
Access                                                      Wait states  Response
==========================================================  ===========  ========================================
any access while ``clk_noc`` logic is in reset              1            ``apb_pslverr`` high in S + 2
register access                                             3 to 10      OKAY or ``apb_pslverr``
shadow window access                                        3 to 10      OKAY or ``apb_pslverr``
==========================================================  ===========  ========================================

The bound of 10 holds whatever table runs, because the loader leaves the schedule SRAM free in at least one cycle
of every four and an APB access has priority over the check in that cycle. ``apb_prdata`` is zero except in the
cycle in which ``apb_pready`` is high for an OKAY read. The NoC reset clears only the synchronizer through which
the APB slave learns it, so every other register of the slave changes only at a ``pclk`` edge. An access whose
acknowledge crosses back before the slave has seen the NoC reset ends normally, because the NoC side holds
``apb_rdata`` and ``apb_err`` through its reset. Every other access that waits when the NoC domain enters reset
ends with ``apb_pslverr`` within 4 ``pclk`` cycles of the synchronized reset, and the NoC side never performs it
after its release.

Address map
~~~~~~~~~~~

``apb_paddr[11:2]`` selects a word. 0x000 to 0x7FC hold the registers and 0x800 to 0xFFC the shadow bank window.
Entry ``e`` (0 to 255) of the shadow bank is read and written as two words: bits [31:0] at 0x800 + 8 * e and bits
[63:32] at 0x804 + 8 * e. A word write changes only its half of the 64-bit entry.

=============  ==================  =========  ======  ======  =======================================================
Address        Name                Bits       Reset   Access  Meaning
=============  ==================  =========  ======  ======  =======================================================
0x000          ``CTRL``            [0]        0       RW      ``RUN``: 1 starts the schedule, 0 stops it
0x004          ``STATUS``          [0]        0       RO      ``RUNNING``: slots are being dispatched
..             ..                  [1]        0       RO      ``ACTIVE_BANK``: bank that serves the slots (shadow is the other)
..             ..                  [2]        0       RO      ``SWAP_PENDING``: a swap was accepted and has not taken effect
..             ..                  [3]        0       RO      ``CHECK_BUSY``: a check is running
..             ..                  [4]        0       RO      ``CHECK_DONE``: the last check ended and no shadow write or swap followed
..             ..                  [5]        0       RO      ``CHECK_PASS``: with ``CHECK_DONE``, the table passed
..             ..                  [12:8]     6       RO      ``ACTIVE_K``: k of the active bank
0x008          ``CMD``             [0]        ..      WO      ``CHECK_START``: write 1 to check the shadow bank
..             ..                  [1]        ..      WO      ``SWAP_REQUEST``: write 1 to request a bank swap
0x00C          ``SHADOW_K``        [4:0]      6       RW      k of the shadow bank, 6 to 20
0x010          ``CHECK_RESULT``    [8:0]      0       RO      index of the first failing entry
..             ..                  [19:16]    0       RO      reason code (0 when the check passed)
0x014          ``TIME_SNAP``       ..         ..      WO      any write captures ``R(n)`` into ``TIME_LO`` and ``TIME_HI``
0x018          ``TIME_LO``         [31:0]     0       RO      snapshot, bits [31:0]
0x01C          ``TIME_HI``         [31:0]     0       RO      snapshot, bits [63:32]
0x020          ``TREF_REFUSED``    [15:0]     0       RO/WC   rate corrections refused, saturating
..             ..                  [31:16]    0       RO/WC   offsets and sets refused, saturating; any write clears both
0x024          ``TREF_RATE``       [31:0]     0       RO      rate correction in use, signed, 2^-32 tick per cycle
0x028          ``TREF_STATUS``     [0]        0       RO      ``OFFSET_BUSY``: an offset is being spread (see Offset spreading)
0x040 + 8 * o  ``GUARD_COUNT[o]``  [15:0]     0       RO/WC   words blocked by the guardian of output ``o`` (0 to 5), saturating
..             ..                  [18:16]    0       RO/WC   source node of the last blocked word; any write clears the count, source and time
0x044 + 8 * o  ``GUARD_TIME[o]``   [31:0]     0       RO      ``R(n)[31:0]`` in the guardian cycle of the last blocked word
0x080          ``GW_COUNT``        [15:0]     0       RO/WC   words to the gateway dropped at ``gw_out_ready`` low, saturating
..             ..                  [31:16]    0       RO/WC   short messages from the gateway, saturating; any write clears both and the time
0x084          ``GW_DROP_TIME``    [31:0]     0       RO      ``R(n)[31:0]`` in the cycle of the last drop at the gateway output
0x088          ``BR_COUNT``        [15:0]     0       RO/WC   words to the bridge dropped at ``br_out_ready`` low, saturating
..             ..                  [31:16]    0       RO/WC   short messages from the bridge, saturating; any write clears both and the time
0x08C          ``BR_DROP_TIME``    [31:0]     0       RO      ``R(n)[31:0]`` in the cycle of the last drop at the bridge output
0x800 + 8 * e  ``SHADOW_LO[e]``    [31:0]     ..      RW      shadow entry ``e``, bits [31:0]
0x804 + 8 * e  ``SHADOW_HI[e]``    [31:0]     ..      RW      shadow entry ``e``, bits [63:32]
=============  ==================  =========  ======  ======  =======================================================

Unlisted bits and unlisted register addresses read zero. A read of a write-only register (``CMD``, ``TIME_SNAP``)
returns zero with OKAY. The SRAM is not initialized, so the shadow window reads whatever the bank holds until you
write it. ``SHADOW_K`` is stored beside the bank, and after a swap it shows the k of the bank that has become the
shadow.

Only writes to ``SHADOW_K`` and to the shadow window are shadow writes. Every accepted shadow write aborts a
running check and clears ``CHECK_BUSY``, ``CHECK_DONE``, ``CHECK_PASS`` and ``CHECK_RESULT``. An accepted swap
request clears ``CHECK_DONE``, ``CHECK_PASS`` and ``CHECK_RESULT`` too, because the result belongs to the bank that
is about to become active. Check starts are refused until the swap has taken effect, so the result is still clear
then, and the bank that has become the shadow must pass its own check before the next swap request is accepted.

Refused APB accesses
~~~~~~~~~~~~~~~~~~~~

A refused access completes with ``apb_pslverr`` high and changes nothing.

===============================================  ===========================================================
Access                                           Refused when
===============================================  ===========================================================
any access                                       ``clk_noc`` logic is in reset, or its release has not yet crossed to ``pclk``
shadow window write, ``SHADOW_K`` write          ``SWAP_PENDING`` is 1
``SHADOW_K`` write                               bits [4:0] of the written value are below 6 or above 20 (higher bits are ignored)
``CMD`` write with bit 0 set                     ``SWAP_PENDING`` is 1, or bit 1 is also set
``CMD`` write with bit 1 set                     ``CHECK_DONE`` and ``CHECK_PASS`` are not both 1 (no passed check of the current shadow bank since the last shadow write or swap)
write to a read-only register                    always (``STATUS``, ``CHECK_RESULT``, ``TIME_LO``, ``TIME_HI``, ``TREF_RATE``, ``TREF_STATUS``, ``GUARD_TIME[o]``, ``*_DROP_TIME``)
write to an unlisted register address            always
===============================================  ===========================================================

A read is refused only while the NoC domain is in reset. A write of 0 to ``CMD`` is accepted and does nothing.
``CMD`` bits above [1:0] are ignored.

System links
------------

The gateway (node 4, ``gw_``) and the bridge (node 5, ``br_``) each have one link with an output side, an input
side and a slot request. All link pins are on ``clk_noc``. The partner keeps to the slot contract below, which the
NoC cannot enforce but detects and counts.

Output side
~~~~~~~~~~~

A slot whose destination is the link drives its words on the output pins in cycles E0 + 6 to E0 + 5 + length.
``*_out_first`` is high in cycle E0 + 6 whether or not the first word is valid. ``*_out_port`` carries the
destination port of the slot from E0 + 6 until the window of the next slot to this link begins. ``*_out_valid`` is
high in a window cycle that carries a word. ``*_out_data`` is zero in every cycle in which ``*_out_valid`` is low.

The partner must hold ``*_out_ready`` high through every window to its link. There is no flow control. A word that
is on the pins in a cycle ``n`` with ``*_out_ready`` low is lost, the drop count in ``GW_COUNT[15:0]`` or
``BR_COUNT[15:0]`` is incremented, and ``R(n)[31:0]`` (the value on ``tref_time[31:0]`` in cycle ``n``) is stored
in ``GW_DROP_TIME`` or ``BR_DROP_TIME``. ``*_out_ready`` is ignored in a cycle without a word.

Input side
~~~~~~~~~~

A slot whose source is the link is requested from the partner with a one-cycle pulse on ``*_req_valid`` in cycle
E0 - 3, together with the slot's source port on ``*_req_port`` and its length on ``*_req_length``. Both are zero in
every cycle in which ``*_req_valid`` is low. A multicast slot produces one request.

The partner answers by driving the first word on ``*_in_data`` with ``*_in_valid`` high in cycle E0, three cycles
after the request, and word ``w`` in cycle E0 + w, back to back, for exactly ``length`` cycles. The link input
register captures the pins at the end of every cycle and drives the source bus, so the word on the pins in cycle E0
is the first word of the slot.

============================================================  ========================================================
Partner behaviour                                             Outcome
============================================================  ========================================================
``*_in_valid`` high in all ``length`` cycles                  complete message, committed at every destination whose port matches
``*_in_valid`` low in cycle E0                                idle slot, nothing is written or counted anywhere
``*_in_valid`` high in E0 and low in a later window cycle     short message: left uncommitted at an interface destination and counted there, shown with the gaps at a link destination, and counted in ``*_COUNT[31:16]`` of the source link
``*_in_valid`` high outside every window of the partner       blocked and counted by every guardian that still watches the partner in that cycle (see Guardian), otherwise dropped without a count
============================================================  ========================================================

``*_in_ready`` is high in every cycle in which the ``clk_noc`` logic is out of reset, and the link takes every
valid word. It tells the partner that the NoC is up, not that a slot is open.

Links in reset
~~~~~~~~~~~~~~

While the ``clk_noc`` logic is in reset every link output is low: ``*_out_valid``, ``*_out_first``, ``*_out_port``,
``*_out_data``, ``*_in_ready``, ``*_req_valid``, ``*_req_port`` and ``*_req_length``. The link inputs are ignored.
The outputs clear at the rising edge of ``clk_noc`` at which the domain enters reset, the second or third after
``noc_rst_n`` falls, so a word or request in flight is cut off there. After ``noc_rst_n`` rises, ``*_in_ready`` goes
high at the third or fourth rising edge of ``clk_noc``, and the first request can follow only after a schedule has
been swapped in and started. ``host_rst_n`` and ``presetn`` have no effect on the links.

Time reference
--------------

The time register holds 64 integer bits and 32 fraction bits in units of the 8 ns tick. Each ``clk_noc`` cycle it
adds 1.0 plus the rate correction, and one step of an offset while an offset is being spread. The integer part goes
to every reader through five register stages. After a NoC reset the time, the fraction, the rate correction and the
offset remainder are zero and the time counts from the first cycle after the synchronized release. ``tref_time`` is
0 during reset.

An operation is given by ``tref_valid`` high for one cycle ``n`` with ``tref_op`` and ``tref_value``. The pins are
registered at the end of cycle ``n``, the operation is judged in cycle ``n + 1``, and an accepted operation changes
the time register at the edge ending cycle ``n + 2``. ``T(n + 3)`` is the first value that shows it, and
``tref_time`` shows it in cycle ``n + 8``. One operation per cycle can be given, so two operations never meet.

=======  =======  =========================================================  ==============================================
Op       Name     ``tref_value``                                             Effect and acceptance
=======  =======  =========================================================  ==============================================
0        rate     signed, 2^-32 tick per cycle                               replaces the rate correction; accepted if -2^20 <= value <= 2^20, which is plus or minus 2^-12 tick per cycle
1        offset   signed, 2^-32 tick                                         while the schedule is stopped, added whole to the 96-bit time in the update at the end of n + 2, together with 1.0, the rate and any remainder; while it runs, spread as described below; always accepted while the schedule is stopped, and while it runs only if -2^32 < value < 2^32 (less than one tick) and ``OFFSET_BUSY`` is 0 in cycle n + 1
2        set      unsigned integer ticks                                     integer time becomes the value and the fraction becomes zero; accepted only while the schedule is stopped
3        ..       ignored                                                    no effect and not counted
=======  =======  =========================================================  ==============================================

The schedule is stopped when ``CTRL.RUN`` and ``STATUS.RUNNING`` are both 0 in cycle ``n + 1``. A refused rate
increments ``TREF_REFUSED[15:0]`` and a refused offset or set increments ``TREF_REFUSED[31:16]``, and neither
changes the time. ``TREF_RATE`` shows the rate correction in use, sign-extended to 32 bits.

Offset spreading
~~~~~~~~~~~~~~~~

An offset accepted while the schedule runs is not added at once, because repeated offsets would use up the guard
ticks between slots. It becomes the remainder ``r``, and from the update at the end of cycle ``n + 2`` on, every
update adds one step ``s`` of it together with 1.0 and the rate correction ``a`` of that update:

.. code-block:: text

   s = sign(r) * min(|r|, 2^20 - |a|)      (units of 2^-32 tick)
   r = r - s

until ``r`` is zero. ``T(n + 3)`` shows the first step. A new rate counts from its own first update, the one at the
end of its cycle ``n + 2``, and while the rate is plus or minus 2^20 no step is taken. At a rate of 0, for example,
an offset of 0.75 tick (3 * 2^30) is added in 3,072 steps of 2^20, in the updates at the end of cycles ``n + 2`` to
``n + 3073``. While the schedule runs, the rate and the step together therefore stay within 2^-12 tick per cycle of
1.0, and the integer time skips or repeats at most one tick in any 4,096 cycles.

``TREF_STATUS.OFFSET_BUSY`` is 1 in every cycle whose update adds a step or is followed by an update that does, so
for the offset above from cycle ``n + 2`` to cycle ``n + 3073``. An offset judged in a cycle in which ``OFFSET_BUSY``
is 1 is refused and counted while the schedule runs. The remainder is spread to its end whether or not the schedule
keeps running. An offset added whole while the schedule is stopped takes the remainder with it in the same update. A
set clears the remainder in the update that loads the time, and so does a NoC reset.

``tref_time`` is ``R(n) = T(n - 5)``, the integer time as every reader holds it. Receive timestamps, guardian and
drop times, and the time snapshots are all taken from this value.

Schedule
--------

Table format
~~~~~~~~~~~~

The schedule SRAM holds two banks of 256 entries: bank 0 in rows 0 to 255 and bank 1 in rows 256 to 511. The
shadow window always shows the bank that is not active. An entry is 64 bits.

=========  =================  ================================================================================
Bits       Field              Meaning
=========  =================  ================================================================================
[63]       valid              0 ends the table
[62:43]    instant            slot instant within the cluster cycle, in ticks
[42:31]    length             slot length in words
[30:28]    source             source node, 0 to 5
[27:25]    destination        destination node, 0 to 5
[24:20]    source port        message port at the source (gateway and bridge: shown on ``*_req_port``)
[19:15]    destination port   message port at the destination (gateway and bridge: shown on ``*_out_port``)
[14:0]     reserved           must be zero
=========  =================  ================================================================================

A table is the entries from index 0 up to, not including, the first entry whose valid bit is 0, so it has ``n``
entries with ``n`` from 0 to 256. The cluster cycle is 2^k ticks, and k (6 to 20) is stored beside each bank. After
a NoC reset both k are 6, bank 0 is active, and the active table is treated as empty whatever the SRAM holds, until
the first swap.

Check
~~~~~

Writing 1 to ``CMD.CHECK_START`` checks the shadow bank with the shadow k in one pass over entries ``j = 0`` to
``n - 1``, where ``i_j`` is the instant and ``l_j`` the length. An entry that breaks a rule fails with the rule's
code.

=====  ==============================================================================================================
Code   Rule
=====  ==============================================================================================================
1      reserved bits [14:0] are zero
2      source <= 5
3      destination <= 5
4      length >= 1
5      source port < ``PORTS`` when the source is an interface (0 to 3)
6      destination port < ``PORTS`` when the destination is an interface
7      ``i_j + l_j + 2 <= 2^k``: the slot and its two guard ticks stay inside the cluster cycle
8      ``i_j >= i_(j-1)``: entries are sorted by instant
9      ``i_j >= end_d``, where ``end_d`` is ``i + l + 2`` of the previous entry with the same destination (0 for the first)
10     ``i_j >= end_s``, where ``end_s`` is ``i + l + 2`` of the previous entry with the same source (0 for the first), unless entry ``j`` has the same instant, length, source and source port as that previous entry
11     loader credit: ``C_j >= 0`` for every entry, and the credit is full again at 2^k (see below)
=====  ==============================================================================================================

Rule 11 keeps a credit ``C`` in thirds of an entry. It is 18 (six entries) at tick 0. For each entry ``j`` in
order, ``C_j = min(18, C_(j-1) + 2 * (i_j - i_(j-1))) - 3``, with ``C_(-1) = 18`` and ``i_(-1) = 0``. After the
last entry ``n - 1``, ``min(18, C_(n-1) + 2 * (2^k - i_(n-1)))`` must be 18. In words, any window of ``d`` ticks may
hold at most ``6 + 2d/3`` entries, and the table must leave the credit full at the cycle boundary.

Rules 1 to 10 and the credit of rule 11 are judged at entry ``j``. The final credit test of rule 11 is reported at
index ``n``, the index of the first invalid entry (256 for a full table). The check stops at the lowest failing
index. When several rules fail at that index, the lowest code is reported. ``CHECK_RESULT`` holds the index and the
code, ``CHECK_DONE`` rises and ``CHECK_PASS`` is 0. A table that breaks no rule, the empty table included, sets
``CHECK_DONE`` and ``CHECK_PASS`` with ``CHECK_RESULT`` zero.

Rule 11 bounds what the loader must deliver. Every accepted table starts and ends with a full credit, so the rule
also covers the join of a table's tail with the head of whatever table is swapped in after it. Six entries at one
instant (one slot on every output) pass, so the densest workload, with every output's slots aligned, is legal.

The check reads the SRAM in the one cycle of four that the loader leaves free, when no APB access takes it. Without
APB accesses a check of ``n`` entries ends within ``4 * (n + 1) + 16`` ``clk_noc`` cycles of the ``CMD`` write.
``CHECK_START`` during a running check restarts it.

Loader, swap, start and stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader reads the active table in order, at most three entries in any four cycles, into a queue of four entries
for each output, and wraps to index 0 after the last entry. It never reads an entry for cluster cycle ``c + 1``
before the time register has entered cycle ``c``. The dispatcher fires each entry once per cluster cycle, in the
first cycle in which the low k bits of the time register reach or pass its instant. Below, the cluster cycle of a
time ``t`` is ``floor(t / 2^k)`` with the active k, and "the first cycle with ``T >= S``" allows for a skipped tick.

``CTRL.RUN`` written to 1 while ``RUNNING`` is 0, in the NoC cycle ``m``, starts the schedule at
``S = (floor(T(m) / 2^k) + 2) * 2^k``, the boundary after the next one. ``RUNNING`` rises in the first cycle with
``T >= S``, and the entry at instant ``i`` fires in the first cycle with ``T >= S + i``. Writing ``RUN`` to 0 before
``S`` cancels the start. Writing ``RUN`` to 1 again while a start is pending keeps that start.

``CTRL.RUN`` written to 0 while ``RUNNING`` is 1, in cycle ``m``, stops the schedule at
``S = (floor(T(m) / 2^k) + 1) * 2^k``, the end of the current cluster cycle. No entry fires in a cycle with
``T >= S``, ``RUNNING`` falls in the first such cycle, and slots that fired earlier complete. Writing ``RUN`` back to
1 before ``S`` cancels the stop.

A swap request is accepted only after a passed check of the current shadow bank, with no shadow write and no swap
since. The swap then takes effect as follows, where ``m`` is the NoC cycle in which it is accepted, ``k_a`` the
active k and ``k_s`` the shadow k.

* If ``RUN`` and ``RUNNING`` are both 0, the swap takes effect at the end of cycle ``m``.
* Otherwise it takes effect at ``S``, the smallest multiple of ``2^max(k_a, k_s)`` that is at least
  ``(floor(T(m) / 2^k_a) + 2) * 2^k_a``. The old table serves every entry that fires before the first cycle with
  ``T >= S``, and the new table, with its own k, serves every entry from that cycle on. ``S`` is a multiple of both
  cluster cycles, so the new table starts at its own position 0 and its entry at instant ``i`` fires in the first
  cycle with ``T >= S + i``.
* If ``RUN`` and ``RUNNING`` are both 0 in a cycle before ``S``, the swap takes effect at the end of the first such
  cycle. After a stop this is the cycle in which ``RUNNING`` falls, and after ``RUN`` is written to 0 to cancel a
  pending start it is the cycle after that write, whether or not the start's first boundary has passed.
  ``SWAP_PENDING`` therefore never stays 1 while ``RUN`` and ``RUNNING`` both read 0.

When a swap takes effect, ``ACTIVE_BANK`` toggles, ``ACTIVE_K`` becomes the new k, ``SHADOW_K`` shows the k of the
old bank and ``SWAP_PENDING`` clears, all at the end of the cycle in which the swap takes effect. A ``STATUS`` read
served in that cycle still shows the old bank and k with ``SWAP_PENDING`` at 1, and a shadow write or check start in
that cycle is refused. Because every accepted entry ends with its guard ticks inside its own cluster
cycle, the last slot of the old table and the first of the new one never overlap on an output or a source.

Multicast
~~~~~~~~~

Entries that have the same instant, length, source and source port and name different destinations form one
multicast slot. The source reads and sends the message once (a link partner gets one request), and each
destination receives it into its own destination port under its own guardian. Each destination commits or counts on
its own, by the rules below.

Slot transfer
-------------

A slot moves exactly ``length`` words, one per cycle, from its source to every destination of the entry. The first
word is on a system output in cycle E0 + 6, or written into an RX buffer at the edge ending E0 + 6, on every pair of
nodes. Two guard ticks between slots on one output or one source leave at least one idle cycle between their
windows, at any accepted rate.

Source decision
~~~~~~~~~~~~~~~

An interface source decides in cycle E0 - 3, from the NoC copy of the source port's configuration.

=====================================================================  ==============================================
Condition at E0 - 3                                                    Outcome
=====================================================================  ==============================================
port not active, or configured to receive                              nothing sent, nothing counted
host domain of the interface in reset, or its release not yet crossed  nothing sent, nothing counted
``LENGTH`` differs from the slot length                                nothing sent, length error counted
send state port without a message present                              nothing sent, nothing counted
send event port with an empty ring                                     nothing sent, nothing counted
otherwise                                                              ``length`` words sent back to back from E0
=====================================================================  ==============================================

A port made inactive at the edge that ends E0 - 3 counts as not active. The first row that applies decides. A send
state port sends buffer ``IN_USE`` as the NoC side holds it at E0 - 3 (words BASE + IN_USE * LENGTH + w). A send
event port sends the entry at its read pointer. The last word is read from the SRAM at the edge ending E0 + length -
3, and the read pointer advances at the next edge. Once a source has decided to send, it sends every word unless the
NoC side sees the host domain enter reset before the last word is read. The slot then stops reading at that
``clk_noc`` edge and sends only the words read before it, so its destinations see a short slot, or an idle slot if
no word was read, and the read pointer stays where the reset put it. No word read after the host domain entered
reset is sent. A link source sends whatever its partner delivers.

Guardian
~~~~~~~~

The guardian of each output takes its slots from the dispatcher at E0 - 4, independently of the crossbar slice. It
opens its window in the guardian cycle of word 0 (cycle E0 + 3) and closes it after exactly ``length`` cycles.

* A valid word from the owner in a window cycle passes.
* In the one cycle after the window, the slice still selects the owner. A valid word from the owner in that cycle
  is blocked, ``GUARD_COUNT[o]`` is incremented, the owner's node number is stored as the last source and
  ``R(n)[31:0]`` of that guardian cycle ``n`` is stored in ``GUARD_TIME[o]``.
* In every other cycle the slice selects no source and nothing reaches the output.

A word that is captured by a source link register at the end of cycle ``c`` reaches the guardian in cycle
``c + 3``. For a link partner that drives ``length + 1`` or more valid words from E0 (a babbling source), the word
on the pins in cycle E0 + length is blocked at each of its destinations, recorded there with the time
``R(E0 + length + 3)``, and later words are not forwarded. An interface source can't babble, because its TX engine
reads at most ``length`` words.

Destination commit
~~~~~~~~~~~~~~~~~~

An interface destination acts on its destination port only if the port is active in cycle E0 + 5 and not made
inactive at the edge that ends it, the port is configured to receive, and the host domain is out of reset. Otherwise the slot writes and counts nothing. The message starts when the window's
first cycle carries a valid word. A window whose first cycle has no valid word is an idle slot and changes nothing.

==============================================================  ===============================================================
Case at message start                                           Outcome
==============================================================  ===============================================================
slot length differs from the port's ``LENGTH``                  nothing written, ``NBW`` and ring unchanged, length error counted
receive event port with a full ring                             nothing written, overflow counted
all ``length`` window cycles carry a valid word                 words and timestamp written, message committed
a later window cycle has no valid word                          valid words and timestamp written, nothing committed, short message counted
==============================================================  ===============================================================

The first row that applies decides. Word ``w`` is written at the edge ending E0 + 6 + w, and the timestamp at the edge ending E0 + 6 + length into the
word after the message. A cycle without a valid word writes nothing. The receive timestamp is ``R(E0 + 6)[31:0]``,
the value of ``tref_time[31:0]`` in cycle E0 + 6.

For a receive state port the ``NBW`` counter becomes odd at the edge ending E0 + 5 (incremented if even, unchanged
if odd). A complete message makes it even at the edge ending E0 + 6 + length, the edge that writes the timestamp. A
short message leaves it odd. For a receive event port the message and timestamp go to the entry at the write
pointer, and a complete message advances the write pointer at the edge ending E0 + 6 + length.

With one guard cycle, the next message to the same port starts at that same edge (its E0 + 5 is the previous
message's E0 + 6 + length). Both updates then apply in order: the commit makes the counter even and the start makes
it odd again, so the counter moves by 2, and a ring's full test for the new message counts the entry just committed.
A commit never comes after the next start of its port. A link destination commits nothing. It shows the words as
they pass the guardian.

NBW read
~~~~~~~~

You read a receive state port as follows and retry until the read is accepted.

1. Read ``NBW`` (value ``C1``). If ``C1[15:0]`` is odd, no complete message is available or one is being written.
2. Read the message words at BASE to BASE + LENGTH - 1 and the timestamp at BASE + LENGTH in the RX buffer.
3. Read ``NBW`` again (value ``C2``). Accept the words and timestamp if ``C2`` equals ``C1`` in all 20 bits and
   ``C2[15:0]`` is even.

``NOC_RESETS`` counts the NoC resets that the host domain sees ("Resets of one domain") and is cleared only by a host
reset. Without it, a NoC reset and release between the two counter reads, followed by one complete message, would
bring the counter from 2 through 1 back to 2 and a torn read would be accepted. A read is reliable while it spans
fewer than 2^15 messages and fewer than 16 NoC resets.

The counter resets to 1, so nothing is accepted before the first complete message after any reset of either
domain. A host write can't disturb the read, because the RX buffer is read only.

Event rings
~~~~~~~~~~~

For a receive event port, the number of messages waiting is ``(RING[15:8] - RING[7:0]) mod 256``. You read the entry
at ``RING[7:0] mod 2^DEPTH`` and write 1 to ``RING_CMD``, with ``RING[19:16]`` in bits [19:16], to release it. A
release whose ``NOC_RESETS`` differs from the current one is refused, so a release meant for a message lost in a NoC
reset never removes a new one. The NoC side writes an entry only while the ring is not full, judged with the
synchronized read pointer, so the entry that you read is never written. The full test is made at the message start
(E0 + 5), and counts a commit to the same port at that edge. A ring counts as full when it holds 2^DEPTH messages or
more, so a ring that holds more messages than its ``DEPTH`` allows is not written until you have released enough of
them.

For a send event port, you write the message into the entry at ``RING[15:8] mod 2^DEPTH`` and write 1 to
``RING_CMD`` to commit it, which is refused when the ring is full. The NoC side reads only committed entries and
advances its read pointer after the last word, so you must never write an entry between the read and write
pointers. Such a write is not refused and may be sent torn. A host reset empties the ring and stops any slot that
is reading it, so after the release you may write every entry.

Send state ports and flip
~~~~~~~~~~~~~~~~~~~~~~~~~

A send state port has buffers 0 and 1. Buffer ``IN_USE`` is sent in every slot of the port once a message is
present, and after a reset ``IN_USE`` is 0. While the port is off you may write both buffers. While it is on you
write the idle buffer (``1 - IN_USE``) and then write 1 to ``FLIP``.

1. ``FLIP_PENDING`` reads 1 from the end of the accepted ``FLIP`` write. Writes to either buffer are refused.
2. The NoC side sees the request through a synchronizer. In the first cycle in which no slot of the port is between
   its E0 - 3 and its last buffer read, it switches its buffer select and acknowledges. A slot whose E0 - 3 comes
   after the switch sends the new buffer.
3. When the acknowledge has crossed back, ``IN_USE`` toggles, ``FLIP_PENDING`` clears and ``IRQ_STATUS.FLIP_DONE``
   is set. The old buffer may now be written.

Without a slot of the port in progress, a flip completes within 12 ``clk_host`` cycles of the ``FLIP`` write. A
flip requested while the port is off completes as well.

The NoC side keeps a message-present flag for each send state port, so that a buffer is never sent before it holds a
whole message. The flag is set when the NoC side switches its buffer select for a flip (step 2). It is held at 0
while the NoC side sees ``ENABLE`` at 0, and it is cleared by a reset of either domain, the host reset as the NoC
side learns it through its synchronizer. A slot of the port whose E0 - 3 finds the flag at 0 sends nothing, so its
destinations see an idle slot and change nothing. After you enable a port, it therefore sends nothing until its
first flip, and a flip made while the port was off does not count. The flag is not visible to the host.

Interrupts
~~~~~~~~~~

===================  ===============================================================================================
Status bit           Set by
===================  ===============================================================================================
``RX[p]``            a committed message on receive port ``p`` (state or event)
``LENGTH_ERROR``     a length error counted at the source or destination on any port of this interface
``SHORT_MESSAGE``    a short message counted on any receive port of this interface
``OVERFLOW``         an overflow counted on any receive event port of this interface
``FLIP_DONE``        an acknowledged flip on any send state port of this interface
``NOC_RESET``        a NoC reset that the host domain sees ("Resets of one domain")
===================  ===============================================================================================

Resets of one domain
--------------------

Each reset input is taken in through a two-stage reset synchronizer on its own clock, when it falls as well as when
it rises. A domain enters reset at the second or third rising edge of its clock after the pin falls, and leaves it
at the second or third rising edge after the pin rises. The registers of a domain, the registers that drive SRAM
pins and the logic in front of them included, therefore see their reset change only at a clock edge, and an SRAM
never samples a mixture of old and reset values or a change inside its setup window. Below, "in reset" means this
synchronized reset. Until a domain enters reset it works normally, and a transfer in progress is cut off at that
edge. The registers at the SRAM pins take the reset one edge after the rest of the domain, so each SRAM still
performs the access that they hold at the entry edge. A receive port can therefore write one more word of a message
that the reset cuts off than a link output shows, or the message's timestamp when its last word was already written.
That message is never committed. Hold every reset low for at least 100 ns with all three clocks running, so that the
other domains see it. Each domain learns the state of the others through synchronizers, and the crossing state
between two domains (``NBW`` counters, ring pointers, buffer select, flip and snapshot handshakes, the active flag
of each port) is held at its reset value while either side is in reset and until its release has crossed to the
other side.

Each interface learns that the other domain has entered reset from an up flag, ``NOC_UP`` on the host side and its
counterpart on the NoC side. The other domain's reset clears the flag's synchronizer at once, so the register after
it drops the flag at the first rising edge of its own clock, one edge before a register reset of the other domain
can show through a data synchronizer. When the reset comes inside the setup window of that edge, the register can
be metastable and resolve either way, and the flag then drops at the first or the second edge. The register has the
slack of the paths that it drives to resolve before the next edge samples it, and no further stage follows it,
because that stage would let the data synchronizers show the reset first. A NoC reset is seen once, with
``NOC_RESET`` set and one release counted in ``NOC_RESETS``, if it begins while ``NOC_UP`` reads 1, and not at all
otherwise. The first rise of ``NOC_UP`` after a host reset counts nothing, also when a NoC reset overlapped the
host reset.

The rise of ``NOC_UP``
~~~~~~~~~~~~~~~~~~~~~~

Call R the ``clk_host`` cycle in which ``NOC_UP`` first reads 1 after a NoC reset that the interface has seen (the
first rise after a host reset counts no release and has no R). The host sees
``NOC_UP`` and ``NOC_RESETS`` change in the same cycle: in every cycle before R both hold their old values, and from
R on ``NOC_UP`` is 1 and ``NOC_RESETS`` holds the new count. An access takes these values in a fixed cycle of its
data phase, with ``A`` its address phase:

==============================================  ====================================================================
Access                                          Cycle whose ``NOC_UP`` and ``NOC_RESETS`` it takes or is judged on
==============================================  ====================================================================
``CTRL`` or ``RING`` read                       A + 1 (``hrdata`` loaded at the edge ending A + 1)
``NBW`` read                                    A + 3 (``hrdata`` loaded at the edge ending A + 3)
write to ``RING_CMD`` or ``FLIP``               A + 2 (judged on the data sampled at the edge ending A + 1)
==============================================  ====================================================================

So an ``NBW`` or ``RING`` read whose cycle above is R returns the new count, as a ``CTRL`` read in R returns
``NOC_UP`` at 1. Every write of 1 to ``RING_CMD`` judged in R is refused with ERROR, whatever count it carries in
bits [19:16]: a host cannot have read the new count before R, and a release carrying the old count was issued for a
ring that the reset emptied. Every other cycle and access is as described elsewhere in this document; from R + 1
on a release carrying the new count is judged by the rules of "Refused host accesses".

Releases 1.0 and 1.0.1 differ in R. There ``NOC_RESETS`` changes one cycle after ``NOC_UP``, in R + 1, so ``NBW``
and ``RING`` reads in R return the old count, and a ``RING_CMD`` judged in R with the old count is accepted. On a
send event port such a release moves the host write pointer from 0 to 1, which the reset had cleared, and the next
slot of the port sends entry 0, which still holds a message written before the reset, while the message that the
host meant is never sent. A release in R on a receive event port finds the ring empty and is refused in every
release.

========================  ==========================================================================================
Port                      While the NoC domain alone is in reset
========================  ==========================================================================================
links                     every output low, inputs ignored, a word or request in flight cut off
``tref_*``                operations ignored, ``tref_time`` is 0
APB                       every access completes with ``apb_pslverr``, one in progress within 4 ``pclk`` cycles of the NoC domain entering reset
host                      ``NOC_UP`` reads 0, ``IRQ_STATUS.NOC_RESET`` is set if the reset is seen, handshake accesses, ``FLIP`` and ``RING_CMD`` writes get ERROR (one in progress too), ``NBW`` reads 1, ``RING`` reads 0, ``IN_USE`` and ``FLIP_PENDING`` read 0, ``ACTIVE`` reads 0, buffers and ``CFG`` stay accessible
========================  ==========================================================================================

``ACTIVE``, ``IN_USE``, ``NBW`` and the NoC side's ``RING`` pointer show their reset values from the ``clk_host``
cycle in which ``NOC_UP`` first reads 0. ``FLIP_PENDING`` and the host's own ``RING`` pointer reach their reset
values one cycle later, so in that cycle ``FLIP_PENDING`` can read 1 for a send state port with no flip pending
whose ``IN_USE`` read 1 until ``NOC_UP`` fell. A write to either buffer of that port is then refused while its
``ENABLE`` reads 1.

After the release the schedule is stopped with an empty active table, both k are 6, the time counts from 0 and
every APB counter is zero. The SRAMs keep their contents, so the shadow window (bank 1) shows what it held. A port
whose ``ENABLE`` is still 1 becomes active again with empty rings and an odd ``NBW`` counter, so a message that was
being written when the reset came is never accepted, and a send state port sends nothing until its next flip.
``NOC_UP`` rises within 8 ``clk_host`` cycles and APB is served within 6 ``pclk`` cycles of the rise of
``noc_rst_n``. An APB access whose setup phase is in the first ``pclk`` cycle after the rise, and a handshake access
whose address phase is in the first ``clk_host`` cycle after it, are refused.

========================  ==========================================================================================
Port                      While the host domain alone is in reset
========================  ==========================================================================================
host                      ``hreadyout`` high, ``hresp`` low, ``hrdata`` and ``irq`` low, transfers ignored
links, ``tref_*``, APB    unaffected, the schedule keeps running
slots                     a slot of an interface whose E0 - 3 falls after the NoC side has seen the reset moves no words from or to that interface and counts nothing; a slot already decided at the source stops at the edge at which the NoC side sees the reset and sends only the words read before it, so a link destination sees a short window; a message being received still has its remaining words and timestamp written, and is left uncommitted
========================  ==========================================================================================

After the release every host register has its reset value, so every port is off and must be configured again.
Every slot of the interface has stopped reading by then, so you may write any word of the TX buffer from the first
served transfer on. A
transfer whose address phase is in the first two ``clk_host`` cycles after ``host_rst_n`` rises meets a slave that
is still in reset. It is ignored and answered OKAY with no wait state, as AHB-Lite requires of a slave in reset, so
the core cluster's master, which is released by the same pin through an equal synchronizer, must not start earlier.
From the third cycle on, transfers are served. Until the NoC side has seen the release (at most 4 ``clk_noc``
cycles), the NoC side keeps every port inactive, which only delays ``ACTIVE``.

========================  ==========================================================================================
Port                      While the APB domain alone is in reset
========================  ==========================================================================================
APB                       ``apb_pready`` and ``apb_pslverr`` high, ``apb_prdata`` zero, so every access is refused
links, ``tref_*``, host   unaffected, the schedule, the check and a pending swap go on
========================  ==========================================================================================

An access cut off by ``presetn`` has no effect unless the NoC side had already performed it. The schedule registers
live in the NoC domain and keep their values. An access whose setup phase is in the first three ``pclk`` cycles after
``presetn`` rises is refused with ``apb_pslverr``, and from the fifth cycle on accesses are served. An access in the
fourth cycle is served, unless ``presetn`` rises so close to a ``pclk`` edge that the synchronizer takes the rise
one edge late. It is then refused.

Collisions and order
--------------------

The table gives the outcome wherever two requests can meet on one address or resource. "Free" means that either
order can occur, and both are correct.

==============================================================  ====================================================
Requests                                                        Outcome
==============================================================  ====================================================
host read and NoC write of one word of a receive state port     read data of that word undefined, the ``NBW`` compare rejects the read
host read and NoC write in a receive ring                       can't meet: the host reads only entries between the pointers, the NoC writes only outside them
host write and NoC read in a send state buffer                  can't meet: the write is refused (buffer in use or flip pending)
host write and NoC read in a send ring                          can't meet if you write only the entry at the write pointer, other writes are not refused
host read and NoC read of one TX word                           both return the word
host and NoC write of one word                                  can't happen: the host writes only TX buffers and the NoC only RX buffers
``NBW`` or pointer read and its NoC update                      the old or the new value (Gray code), except when a commit and the next start move ``NBW`` by 2 on one edge: a read may then show the value 1 below or above the old one for one sample, which no second read can match, so no torn read is accepted
APB shadow access and loader                                    loader first, APB waits at most 3 ``clk_noc`` cycles for its SRAM cycle
APB shadow read and check                                       APB first, the check waits for the next free cycle
APB shadow write and running check                              the check is aborted and its result cleared
swap request and shadow write                                   serialized by APB: write first refuses the swap, swap first refuses the write
check start and shadow write                                    serialized by APB: write first is checked, start first is aborted by the write
``RUN`` write and a pending swap                                both follow their own rules, a swap meets a stop at the stop
step (offset, set) and ``RUN`` write                            the step is judged on ``RUN`` and ``RUNNING`` in its cycle ``n + 1``, order against APB free
rate and offset                                                 can't meet: one ``tref`` operation per cycle
offset and the remainder of an earlier offset                   the new offset is refused while the schedule runs, and added whole with the remainder while it is stopped
rate and a remainder being spread                               each step uses the room left by the rate of its own update
counter clear and increment in one cycle                        the counter reads 1 and the recorded source and time are the new event's
``IRQ_STATUS`` clear and set in one cycle                       the bit stays set
``CFG`` write and the NoC copy                                  adopted only between slots of the port, so a slot sees the old or the new setting whole, order free
``FLIP`` and a slot start                                       a slot sends the old or the new buffer whole, order free
``RING_CMD`` and the NoC pointer update                         independent, judged with synchronized values, order free
``TIME_SNAP`` and a ``tref`` step                               the snapshot holds the time before or after the step, order free
reset of one domain and a transfer in flight                    as given under Resets of one domain
==============================================================  ====================================================

Scan
----

The eight scan chains are inserted after synthesis. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low.
After insertion each chain runs from ``scan_in[i]`` to ``scan_out[i]``, the chains are nearly equal in length,
lockup latches join the segments of different clock domains, and no chain ends on the first stage of a
synchronizer. Shift runs at 25 MHz with the tester driving ``clk_noc``, ``clk_host`` and ``pclk``.

==============  ================================================================================================
Pin             Effect
==============  ================================================================================================
``scan_en``     1 selects the scan input of every scan flop and enables every ``sg13g2_slgcp_1`` clock gate
``scan_mode``   1 bypasses the three reset synchronizers, so the reset pins reach the registers directly and the tester controls every reset
==============  ================================================================================================

In functional mode both pins must be 0. With ``scan_mode`` at 1 and ``scan_en`` at 0, one capture cycle runs the
functional logic.

Decisions
---------

These details are fixed here and not by the plan.

* Every AHB data phase of the slave has at least one wait state, IDLE and BUSY included, because its inputs are registered before decoding.
* AHB wait states: register access 1, buffer write 1, buffer read 4 (the read data is registered beside the SRAM first), ``NBW`` read 3, handshake access 4 to 10, refused access 1 before the two ERROR cycles (2 for a write to ``CFG``, ``RING_CMD`` or ``FLIP``, whose refusal depends on ``hwdata``, which is registered first).
* Host writes to read-only or unlisted register addresses are ignored with OKAY, and reads there return zero.
* Per-port registers start at 0x100 with a stride of 0x20, with the ``CFG`` layout given above.
* Rings have 2^DEPTH entries (1 to 128) so that Gray-coded 8-bit pointers wrap cleanly.
* ``BASE`` and ``LENGTH`` are 9 bits, buffer addresses wrap modulo 512, and port regions are not compared by hardware.
* ``CFG`` can be rewritten only when ``ENABLE`` and ``ACTIVE`` both read 0, and a port on can only be switched off.
* Per-port counters are 8 bits, saturating, in one ``COUNT`` word read over a handshake, because there are three per port for four interfaces.
* Other counters are 16 bits, saturating. ``NBW`` is 16 bits and wraps, ring pointers are 8 bits and wrap.
* Every counter register is cleared by any write to it, and an increment in the clearing cycle leaves it at 1.
* Writes to a send ring are not refused by hardware, while writes to a send state buffer in use are.
* The NoC side adopts a flip in the first cycle without a slot of the port in progress, so a flip also completes while the schedule is stopped.
* A send state port sends only after a flip adopted while the port is enabled, with no disable and no reset of either domain since, so a buffer that holds no complete message is never sent.
* Interrupt status bits are set from synchronized counters and 3-bit Gray event counts, within 5 ``clk_host`` cycles unless the NoC domain enters reset first.
* The host and APB time snapshots are taken by a write to ``TIME_SNAP`` that completes when the value is in place.
* APB wait states are at most 10. Writes to read-only or unlisted APB addresses, ``SHADOW_K`` outside 6 to 20 in bits [4:0] and ``CMD`` with both bits set are refused.
* Check reason codes are 1 to 11 as listed, with the credit of rule 11 reported at index j, its final test at index n, and the lowest code at one index.
* After a NoC reset bank 0 is active and treated as empty, and both banks have k = 6.
* A start takes effect at the cluster-cycle boundary after the next one and a stop at the next boundary.
* A swap takes effect at the first multiple of 2^max(k_a, k_s) at or after the boundary after the next one, at once while stopped.
* ``tref_op`` 3 is ignored, an offset is a signed 64-bit value in 2^-32 tick, and an operation shows in ``T(n + 3)``.
* An offset accepted while the schedule runs is spread in steps that leave rate and step within 2^-12 tick per cycle. A remainder is spread to its end after a stop, and an offset added while the schedule is stopped takes it along rather than being refused.
* ``*_in_ready`` means that the NoC domain is out of reset. Idle link outputs (data, port, length) are zero, and ``*_out_port`` is held between windows.
* A short message from a link is counted both by the source link and by an interface destination.
* The guardian watches the owner for one cycle after its window, and outside that the slice selects no source.
* ``NBW`` becomes odd at E0 + 5 and even at E0 + 6 + length (with the timestamp write), and a receive ring's write pointer advances at E0 + 6 + length. A start and a commit of one port on one edge both apply.
* ``NBW`` and ``RING`` carry ``NOC_RESETS`` (bits [19:16]), and ``RING_CMD`` must return it, so that no read or release spans a NoC reset unnoticed.
* ``NOC_RESETS`` changes in the cycle in which ``NOC_UP`` rises, and a ``RING_CMD`` judged in that cycle is refused whatever count it carries (from release 1.1 on).
* A length error takes precedence over an overflow, and slots on a port that is off or of the wrong direction count nothing.
* An AHB transfer that meets the slave in its own reset is ignored with OKAY, while APB in its own reset refuses with ``apb_pslverr``.
* Each reset must be held low for at least 100 ns with all three clocks running.
* Each reset asserts as well as releases through its two-stage synchronizer, so a domain enters reset at the second or third rising edge of its clock after the pin falls, and outputs that a reset clears change at that edge.
