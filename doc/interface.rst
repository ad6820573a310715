.. -----------------------------------------------------------------------------
.. interface.rst          Ports, registers and reset behaviour of bfjd
.. -----------------------------------------------------------------------------

==========================
Aytosa-BFJD interface
==========================

1 Ports
=======

Every stream port is AXI4-Stream on ``core_clk``. The AXI4-Lite slave is on
``cfg_clk``. Each output leaves a flop. Each input is registered in its first
flop, except ``wgt_tready``, ``sym_tready`` and the AXI4-Lite inputs, which
steer the handshake or decode the address in the cycle of the transfer. Signed
fields are two's complement. The table lists every port of the
top module ``bfjd``.

================  ===  =====  ====================================================================================
Port              Dir  Width  Content
================  ===  =====  ====================================================================================
``core_clk``      in   1      Core clock, 78 MHz
``core_rst_n``    in   1      Core reset, active low, asynchronous assertion
``cfg_clk``       in   1      Configuration clock, ``core_clk`` divided by 2, rising edges aligned
``cfg_rst_n``     in   1      Configuration reset, active low, asynchronous assertion
``ant_tvalid``    in   1      Antenna chip valid
``ant_tdata``     in   160    Antenna ``a`` (0 to 7): I at ``[20a+9:20a]``, Q at ``[20a+19:20a+10]``
``ant_tuser``     in   3      ``[0]`` first chip of a field, ``[1]`` field (0 = DF1, 1 = DF2), ``[2]`` slot parity
``chest_tvalid``  in   1      Channel estimate valid
``chest_tready``  out  1      Channel estimate accepted
``chest_tdata``   in   24     I at ``[11:0]``, Q at ``[23:12]``
``chest_tuser``   in   11     ``[2:0]`` antenna, ``[6:3]`` tap, ``[9:7]`` user, ``[10]`` slot parity
``chest_tlast``   in   1      Last estimate of a user
``wgt_tvalid``    out  1      Weight valid
``wgt_tready``    in   1      Weight accepted by the downlink beamformer
``wgt_tdata``     out  20     I at ``[9:0]``, Q at ``[19:10]``
``wgt_tuser``     out  6      ``[2:0]`` antenna, ``[5:3]`` user
``wgt_tlast``     out  1      Antenna 7 of a user's weight vector
``sym_tvalid``    out  1      Soft symbol valid
``sym_tready``    in   1      Soft symbol accepted
``sym_tdata``     out  32     I at ``[15:0]``, Q at ``[31:16]``
``sym_tuser``     out  10     ``[4:0]`` symbol, ``[7:5]`` user, ``[8]`` field, ``[9]`` flag
``sym_tlast``     out  1      Last symbol of a field
``axil_awvalid``  in   1      Write address valid
``axil_awready``  out  1      Write address ready
``axil_awaddr``   in   12     Write byte address
``axil_wvalid``   in   1      Write data valid
``axil_wready``   out  1      Write data ready
``axil_wdata``    in   32     Write data
``axil_wstrb``    in   4      Write byte strobes
``axil_bvalid``   out  1      Write response valid
``axil_bready``   in   1      Write response ready
``axil_bresp``    out  2      Write response
``axil_arvalid``  in   1      Read address valid
``axil_arready``  out  1      Read address ready
``axil_araddr``   in   12     Read byte address
``axil_rvalid``   out  1      Read data valid
``axil_rready``   in   1      Read data ready
``axil_rdata``    out  32     Read data
``axil_rresp``    out  2      Read response
``scan_in``       in   17     Scan chain inputs, chain 16 on ``cfg_clk``
``scan_out``      out  17     Scan chain outputs
``scan_en``       in   1      Scan shift enable
``test_mode``     in   1      Test mode: resets bypassed to their ports, clock gates open
================  ===  =====  ====================================================================================

The scan ports are declared in the RTL. Their outputs are driven low until scan
stitching connects the chains after placement. ``scan_en`` and ``test_mode``
must be held low in functional operation.

2 Stream framing
================

2.1 Antenna chips (``ant_``)
----------------------------

A data field is 352 beats. The first beat of a field has ``ant_tuser[0]`` set.
The first beat of DF1 (``ant_tuser[1:0]`` = ``01``) starts a slot and defines
the slot time T. Beats of one field follow each other 60 or 61 cycles apart,
at the TD-SCDMA chip rate. The first beats of the DF1s of two consecutive
slots must be at least 48,000 cycles apart (52,650 at the chip rate), because
in the revision with both changes the detector's copy of ``NOISE_VARIANCE`` is
loaded at a slot start and must not change while the Gram of the slot before
runs (specification, section 12.2). The midamble and the guard period carry
no beats. There is no ``ant_tready``. A beat is ignored while the core domain
is in reset, during the weight initialization after a core reset, and while
the core is not running (section 5).

The combiner reloads its weight file from ``u_wgt`` in 69 cycles (64 reads
and the read pipeline). It does so when the weight initialization after a
core reset ends, from 517 to 585 cycles after ``core_rst_n`` rises, and from
36 to 104 cycles after the last beat of a served slot's DF2, when that slot's
new weights become current. A chip combined during the load
would meet a weight file that is partly old and partly new, so no field may
begin inside it. The table gives the windows in which a first beat
(``ant_tuser[0]`` set) must not arrive, counted in ``core_clk`` cycles. At
the chip rate the last beat of DF2 and the next slot's first beat are 1,036
cycles apart.

=======================================  ==============================
Counted from                             No first beat in cycles
=======================================  ==============================
``core_rst_n`` rising                    500 to 595
Last beat (beat 351) of a DF2            0 to 111
=======================================  ==============================

A field that stops short of 352 beats is written in part and is closed only
by the next first beat, whether that beat is taken or not. In a
synchronization slot, whose fields are not detected, nothing of it shows at
the ports, and the next slot is served as usual. In a served slot such a field
is outside the interface. It completes at the next first beat, so its matched
filter is late (specification, section 7). The field is counted in
``LATE_FILTER`` and its symbols are flagged, but their values are not defined,
because the next field overwrites words before the filter reads them. After a
DF2 cut short in a served slot, the weight-file load also falls inside the
next slot's DF1, whose symbols can then be wrong without a flag. The next
slot's first beat is judged against ``COMMIT`` alone (section 5), so a DF2 cut
short in a running slot does not decide whether the next slot runs. The front
end must therefore send whole fields.

2.2 Channel estimates (``chest_``)
----------------------------------

Estimates are taken one user at a time, in user order, by ``chest_tready``. A
user's set is 128 beats, one for each antenna and tap, in any order. The
estimate is written at the antenna and tap that ``chest_tuser`` gives, and the
beat with ``chest_tlast`` set ends the user's set. A beat whose slot parity is
not the parity of the slot being served, or whose user is not the user being
loaded, is accepted and discarded. The estimates of each slot are offered in
slot order, and none before the slot before it has started.

``chest_tready`` is high while a user is being loaded and while a
synchronization slot discards estimates (section 5), and low otherwise. It
leaves a flop, so it falls one cycle after a user's last beat or the end of
discarding, and at the cutoff edge itself (section 5). A beat taken at the
edge at which it falls waits in the port and is kept or discarded by these
rules when the next user's loading starts, or discarded by a synchronization.

2.3 Weights (``wgt_``)
----------------------

After the power iteration of a user, its 8 weights leave as one packet, antenna
0 first, ``wgt_tlast`` on antenna 7. The packet is held in an 8-entry buffer.
``wgt_`` never stalls the block. If the buffer still holds an unsent packet
when the next user's vector is ready, the new vector is dropped whole and
counted in ``DROPPED_WEIGHTS``. A packet in progress is never cut.

2.4 Soft symbols (``sym_``)
---------------------------

Back substitution solves a field from symbol 21 down to symbol 0. Each symbol
block leaves as soon as it is solved, users 0 to K-1 in order, with
``sym_tlast`` on user K-1 of symbol 0. ``sym_tuser[9]`` is set for every symbol
of a flagged field (section 4 of the specification).
``sym_tready`` low holds back the substitution, which stops once ``sym_tx``
holds one block row and the next is solved. The block never waits for
``sym_tready`` past a field's deadline, the edge at which the next field's
matched filter must start. The table gives the deadlines of ``bfjd_fix`` and
``bfjd_eco_fix`` at the chip rate, counted from the slot time T of the slot
in which they fall.

=========================  ============  ==============================================
Field held                 Deadline      Reached
=========================  ============  ==============================================
DF1 of the slot at T       T + 51,994    if the slot's DF2 is whole. After a DF2 cut
                                         short, 35 cycles after the next first beat
DF2 of the slot before T   T + 21,424    35 cycles after the last beat of DF1 of the
                                         next served slot. An idle or synchronization
                                         slot has none, and the field waits
=========================  ============  ==============================================

At the deadline the field is abandoned. The beat presented on ``sym_`` at that
edge stays until it is taken, every later symbol of the field is dropped and
counted in ``DROPPED_SYMBOLS``, and the field sends no ``sym_tlast``. When
``sym_tready`` rises before the deadline, the substitution goes on at about
9.63 cycles a symbol and is abandoned at the deadline if it has not finished.
So, for any release time, the symbols of a held field leave in their order up
to one point, the count of those after it is added to ``DROPPED_SYMBOLS``, and
no other field changes. While a stall lasts, each later field is abandoned at
its own deadline with all of its symbols dropped, because the first field's
beat holds the port.

A DF2 held past T + 12,400 also delays the per-user stage of the slot at T,
which begins as the substitution ends. Users whose estimates miss the cutoff
keep their weights and effective channels from the last slot that served
them (section 5), and the slot is flagged and counted in
``LATE_ESTIMATES``. After a DF2 abandoned at its deadline, 4 of 6 users are
served at 8 iteration steps (the testbench's ``stall_hang`` run). Every slot
whose DF1 begins after ``sym_tready`` rises is served in full, so the block
returns to full service at the first slot start after a stall ends. The
specification (section 13.3) gives every case in which work is abandoned.

The revisions of release 1.0 (``bfjd``, ``bfjd_eco1`` and ``bfjd_eco``) do not
clear the lanes when a substitution is abandoned (Aytosa-BFJD design review,
finding V7). When ``sym_tready`` rises a few cycles before a DF2's deadline,
the block can hang in its per-user stage until a core reset. In the
``workload`` case of the testbench, with ``sym_tready`` low from T + 10,300,
66 of the 401 release times from T + 21,200 to T + 21,600 hang it (run 33). When
``sym_tready`` rises in the last 900 cycles before a DF1's deadline, the DF2
that follows can be detected with wrong symbols and no flag. With these
revisions the consumer must accept every field's symbols within its
substitution window.

2.5 AXI4-Lite
-------------

The slave takes one write and one read at a time. ``axil_awready`` and
``axil_wready`` come from one flop. They are asserted together, for one
cycle, after a clock edge that sees both valid signals high and no write
response pending, so a write is accepted at the second edge at which both
valid signals are high. The response follows in the next cycle.
``axil_arready`` comes from a flop that is low in reset and rises at the first
edge after the slave's release. From then on it is high whenever no read data
is pending, so a read address is accepted at the first edge at which it is
valid, and the data follows in the next cycle. When a read and a write of the same register are accepted at
the same edge, the read returns the value before the write. Byte strobes
apply to every writable register. Address bits 1 and 0 are ignored, so
0x015 to 0x017 reach the register at 0x014. An unmapped address answers SLVERR
(``2'b10``) and reads as zero. Read-only registers ignore writes and answer
OKAY.

3 Registers
===========

The configuration registers are on ``cfg_clk`` and are read by the core only at
a slot start, and only while ``COMMIT`` is set. The status registers are kept by
the core and sampled on ``cfg_clk`` at a read. The table lists every register.

========  ========================  ======  =============  =================================================================================
Offset    Name                      Access  Reset          Fields
========  ========================  ======  =============  =================================================================================
0x000     ``CONTROL``               RW      0x00000000     ``[0]`` COMMIT: configuration valid, the core runs slots
0x004     ``USERS``                 RW      ``MAX_USERS``  ``[3:0]`` user count K. A write is clamped to 1 ... ``MAX_USERS``
0x008     ``ITERATIONS``            RW      0x00000008     ``[3:0]`` power-iteration steps. A write of 0 stores 1
0x00C     ``BEAM_SHIFT``            RW      0x88888888     ``[4b+3:4b]`` combiner shift s_b of beam b
0x010     ``CHANNEL_SHIFT``         RW      0x00000004     ``[4:0]`` effective-channel shift S_G
0x014     ``NOISE_VARIANCE``        RW      0x00000000     ``[7:0]`` noise variance v, unsigned, revision with both changes only (section 7)
0x020+4k  ``CODE_k`` (k = 0 ... 7)  RW      0x00000000     ``[2q+1:2q]`` code chip q of user k (0 = +1, 1 = +j, 2 = -1, 3 = -j)
0x100     ``STATUS``                RO      0x00000362     ``[0]`` running, ``[1]`` synchronizing: set from a core reset and from each idle
                                                           slot until the synchronization slot that follows ends its discarding
                                                           (section 5), ``[7:4]`` ``MAX_USERS``, ``[11:8]`` ``LANES``
0x104     ``SLOT_COUNT``            RO      0x00000000     slots started while running (wraps)
0x108     ``LATE_ESTIMATES``        RO      0x00000000     ``[15:0]`` slots whose estimates were late (saturates)
0x10C     ``LATE_FILTER``           RO      0x00000000     ``[15:0]`` fields whose matched filter was late by the rule of the
                                                           specification, section 7 (saturates)
0x110     ``DROPPED_SYMBOLS``       RO      0x00000000     ``[15:0]`` symbols dropped (saturates)
0x114     ``DROPPED_WEIGHTS``       RO      0x00000000     ``[15:0]`` weight vectors dropped (saturates)
0x118     ``SLOT_BUSY``             RO      0x00000000     ``[15:0]`` cycles in which a lane task was busy between the last two first
                                                           beats of DF1 (saturates)
0x11C     ``SLOT_BUSY_MAX``         RO      0x00000000     ``[15:0]`` largest ``SLOT_BUSY`` since reset
========  ========================  ======  =============  =================================================================================

Unused bits of a register read as zero and ignore writes. ``MAX_USERS`` is
the user count that ``LANES`` serves: 6 for 3 lanes, 8 for 4
and 5 lanes (specification, section 6). The design has ``LANES`` = 3, so
``MAX_USERS`` is 6. Software writes every configuration register first and
``COMMIT`` last. To change a running configuration it clears ``COMMIT``,
writes the registers, and sets ``COMMIT`` again. Counter registers are 16 bits
wide and read zero above bit 15.

4 Resets
========

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer on its own clock. In test mode (``test_mode`` = 1) each
synchronized reset is bypassed to its port. The table gives the outcome of
each reset.

========================  ========================================================================
Event                     Outcome
========================  ========================================================================
``cfg_rst_n`` alone       The AXI4-Lite slave and every configuration register return to their reset
                          values, which clears ``COMMIT`` (and ``NOISE_VARIANCE``). Outstanding
                          AXI4-Lite transfers are lost. The slot in progress finishes in full with
                          the configuration loaded at its start, both of its fields detected, and the
                          next slot is idle. Section 6 gives the slot that a reset at a slot start
                          decides.
``core_rst_n`` alone      Every stream port stops: ``chest_tready``, ``wgt_tvalid`` and ``sym_tvalid``
                          are low and ``ant_`` beats are ignored. A beat presented on ``wgt_`` or
                          ``sym_`` is withdrawn, and neither it nor the rest of its packet or field
                          is counted. Status registers read their reset values. Configuration
                          registers keep their contents. The detector's copy of ``NOISE_VARIANCE``
                          is cleared to 0, which no port shows.
End of a core reset       The block writes unit beams (weight 256 + 0j on antenna k of beam k) into
                          both weight sets and clears ``u_cov``. No port accepts a transfer until this
                          is done (512 cycles). The data-field map restarts at S = 1. The block then
                          synchronizes (section 5) and flags the symbols of its first served slot.
========================  ========================================================================

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
ready signals are low while ``cfg_rst_n`` is low. After it rises, the
synchronizer releases the slave at the second ``cfg_clk`` edge. A write and a
read presented in the first cycle after ``cfg_rst_n`` rises are then both
accepted by the fourth edge. At the third edge the slave raises
``axil_arready`` and, having seen both write valid signals, ``axil_awready``
and ``axil_wready``. At the fourth edge it accepts the read and the write
(section 2.5), and the read returns the value before the write.

After a core reset, an estimate offered in the first cycle waits for
``chest_tready``, which rises at T + 3 of the first slot that runs after the
weight initialization (its synchronization, section 5). An ``ant_`` beat in
that cycle is ignored, because the weight initialization is still running.

A core reset in mid-slot abandons that slot. When the reset ends before the
slot's DF2, that DF2 is ignored, because no slot runs. None of its symbols
leaves and no counter moves. The next DF1 then starts a slot, which
synchronizes (section 5), and the slot after it is served with its symbols
flagged. Section 7 gives how earlier releases take such a DF2.

5 Running, idling and synchronization
======================================

The first beat of a slot's DF1, sampled at edge T, is taken when ``COMMIT``
is set in the cycle after T. This holds for the first beat of every slot,
whatever the slot before did. Section 6 gives the slot that a write or a cfg
reset near T decides. When the first beat is taken, the shadow registers load
the configuration and the slot runs in full, whatever ``COMMIT`` does later
in the slot. When it is not taken, the core idles for that slot. It pulls no
estimates, sends no weights and starts no field. Work that belongs to an
earlier slot (the matched filter, substitution and symbols of the previous
DF2) still finishes with the detector's own copy of the configuration.

After a core reset and after any idle slot the block synchronizes before it
serves a slot. The first slot that runs then discards every estimate taken by
edge T + 26,002 and takes none after edge T + 26,003, and the block serves the
next slot. Estimates left over from before the idle period cannot then be
taken for the current slot, whatever their parity. The first slot served after
a core reset, and after synchronization, has its symbols flagged. The fields of
a synchronization slot are written to the data-field buffer and take their S,
but are not detected. The fields of an idle slot are not written and take no
S.

In a served slot the block takes no estimate after edge T + 26,004, the
cutoff, and the beat taken at that edge waits in the port (section 2.2). A
user whose last beat is taken by edge T + 26,001 is finished in full (weights,
effective channels and set select bit), and a set that ends later is late.
A late user keeps its weights and effective channels from the last slot that
served it, or zero effective channels if no slot has served it since a
core reset. A beat that is discarded (wrong parity or user) ends nothing, even
with ``chest_tlast`` set.

``SLOT_COUNT`` counts every slot start at which ``COMMIT`` is set,
synchronization slots included. A slot with late estimates flags both of its
fields.

6 Concurrent requests
=====================

The table lists every case in which two requests meet on one address or
resource, with its outcome.

=========================================  =================================================================
Case                                       Outcome
=========================================  =================================================================
AXI4-Lite read and write, same register    The read returns the value before the write
Write to a configuration register while    Takes effect at the next slot start at which ``COMMIT`` is set
running
``NOISE_VARIANCE`` written at the edge     The copy loads at T + 2, two ``core_clk`` edges after the edge
that loads the detector's copy             that samples the first DF1 beat. A write whose handshake edge is
                                           T + 1 or earlier is used by that slot, one at T + 2 or later by
                                           the next served slot
``NOISE_VARIANCE`` written while a Gram    The Gram keeps the value copied at the start of its slot. Both
runs                                       fields of the slot use it
``COMMIT`` written at a slot start         A write whose handshake edge is T or earlier decides the slot at
                                           T, and one at T + 1 or later decides the next. A cfg reset
                                           decides in the same way by the edge at which ``COMMIT`` takes
                                           its reset value
``COMMIT`` cleared during a slot           The slot in progress finishes. The next slot is idle
Combiner write and matched-filter read,    Both are served in the same slot order. The write waits in a
same data-field macro                      4-word queue and takes the port when the queue is full
Estimate of the wrong slot parity          Accepted and discarded
Estimates incomplete at the cutoff         The users not yet served keep their weights and effective channels
                                           from the last slot that served them (section 5). The slot is
                                           flagged and counted in ``LATE_ESTIMATES``
New weight vector while ``wgt_`` busy      The new vector is dropped and counted
Next field's matched filter due while a    The beat presented stays and every later symbol of the field is
field's symbols are held back              dropped and counted, for any release time (section 2.4). The
                                           revisions of release 1.0 can hang or detect the next DF2 wrong
                                           when ``sym_tready`` rises just before the deadline
First beat of a field during the           Not allowed (section 2.1). The chips would be combined with
weight-file load                           weights of two sets
DF2 first beat after a core reset that     Ignored and never detected (section 4)
ended in mid-slot
=========================================  =================================================================

7 Revisions
===========

Release 1.0 has three revisions (specification, section 12). Release 1.1
adds two with the stall fix, and release 1.2 gives these two the slot timing
of sections 2.1, 4 and 5 (specification, section 13). Their ports, stream
framing and port timing are the same. The table lists what differs at the
ports and registers.

===========================  ======================================================================
Revision                     Difference seen at the ports and registers
===========================  ======================================================================
Base (``bfjd``)              none. Address 0x014 is unmapped: a write answers SLVERR and a read
                             gives zero with SLVERR
Base with the first change   the beam chips round half even, which changes soft symbols wherever
(``bfjd_eco1``)              a beam sum falls exactly on a half. Address 0x014 is unmapped, as in
                             the base
Base with both changes       as the first change, and ``NOISE_VARIANCE`` at 0x014. With it at 0
(``bfjd_eco``)               (its reset value) every stream output and every AXI4-Lite response
                             except those at 0x014 equals that of the first change, bit for bit.
                             Otherwise the soft symbols are those of the MMSE equalizer, wherever
                             the term changes a stored diagonal (specification, section 12.2)
Base with the fix            as the base, except when ``sym_tready`` rises shortly before a field's
(``bfjd_fix``)               deadline. A field abandoned then drops only its own later symbols,
                             and the block neither hangs nor changes another field (section 2.4).
                             The slot timing differs from the base in the cases listed below
Both changes with the fix    as the base with both changes, with the same difference as the base
(``bfjd_eco_fix``)           with the fix
===========================  ======================================================================

The slot timing of sections 2.1, 4 and 5 and of the specification, section 7,
is that of release 1.2. The revisions of release 1.0, and those of release
1.1 (commit 8b3b4b6), differ from it in these cases:

* A matched filter is late when it starts after the next field has begun, or
  after a fixed cycle of the slot, 650 cycles before the next field's first
  beat at the chip rate. A next field that begins less than 650 cycles after
  an earlier start does not make it late.
* ``COMMIT`` cleared at T + 1, by a write or a cfg reset, leaves the slot
  counted and its DF2 detected, while its DF1 is cut short after its first
  beat. That DF1 is counted in ``LATE_FILTER`` and flagged, and its symbols
  are not defined.
* After a DF2 cut short in a running slot, the next slot's first beat is taken
  whether ``COMMIT`` is set or not.
* After a core reset that ends in mid-slot, the slot's DF2 is taken when its
  first beat comes after the weight initialization while ``COMMIT`` is set. It
  is combined with the unit beams and written to the data-field buffer, and
  never detected, so nothing of it shows at the ports.

``NOISE_VARIANCE`` follows the rules of the other configuration registers. A
write with ``axil_wstrb[0]`` clear leaves it unchanged. A write and a read of
it accepted at one edge return the value before the write. The core takes it
at each slot start at which ``COMMIT`` is set, into the detector's own copy
(section 6 gives the edge). A write whose handshake edge is T + 1 or earlier
is used by the slot that starts at T, and one at T + 2 or later is first used
by the next served slot. Both fields of a slot are detected with the
value of that slot. No register tells the base from the revision with the
first change: they differ only in the soft symbols of a beam sum that falls
exactly on a half, which the combiner's tie vectors show.
