Ontario-CE interface
====================

This document gives what is seen at the ports and registers of the estimator
(``oce_top``) and of its hardened partition (``oce_part``). Behaviour behind
the ports is in the specification (Ontario-CE specification).

Top ports
---------

``T`` is one of ``xi``, ``xq``, ``yi``, ``yq``. All detector ports are timed on
``clk``.

=====================  =====  ====================================================
port                   dir    meaning
=====================  =====  ====================================================
clk                    in     core clock, 943 ps, 833 ps on the 1.2 GHz grade
rst_n                  in     core reset, active low, at least 16 cycles
T_smp_valid            in     a sample beat is presented this cycle
T_smp_tag[5:0]         in     the detector's beat tag
T_smp_data[31:0]       in     four signed 8-bit samples, sample i in bits 8i+7:8i
T_dec_valid            in     a decision beat is presented this cycle
T_dec_tag[5:0]         in     tag of the sample beat that the decisions belong to
T_dec_symbols[7:0]     in     four decided symbols, symbol i in bits 2i+1:2i
T_dec_context[11:0]    in     the six symbols before symbol 0, oldest in bits 1:0
T_ref_valid            out    a reference pair is presented this cycle
T_ref_pair[4:0]        out    pair index k
T_ref_data[63:0]       out    reference 2k in bits 31:0, 2k+1 in bits 63:32
reg_clk                in     register port clock, 4 ns
reg_rst_n              in     register port reset, active low, at least 4 cycles
reg_req                in     request, four-phase
reg_we                 in     write (1) or read (0), stable while reg_req is high
reg_addr[11:0]         in     word address, stable while reg_req is high
reg_wdata[31:0]        in     write data, stable while reg_req is high
reg_ack                out    acknowledge
reg_rdata[31:0]        out    read data, valid while reg_ack is high
scan_en                in     scan shift enable
scan_in[31:0]          in     scan chain inputs
scan_out[31:0]         out    scan chain outputs
tck                    in     TAP clock, 20 ns
tms                    in     TAP mode select
tdi                    in     TAP data in
tdo                    out    TAP data out, changes on the falling edge of tck
trst_n                 in     TAP reset, active low
=====================  =====  ====================================================

Detector links
~~~~~~~~~~~~~~

Both links are valid-only and never stalled. A beat is taken in every cycle in
which its valid is high, except before epoch 0 begins after a reset (edge
``E2 + 8`` of the specification's reset section), when beats are ignored. A decision beat must follow its
sample beat by 1 to 56 cycles, and a tag must not be reused within 64 beats.
A sample beat and a decision beat with the same tag in one cycle break that
rule. The decision then reads the history entry and its written flag as they
were before the write, so it pairs with an older sample of that tag, or is
dropped if the tag has not been written since reset.

Register port
~~~~~~~~~~~~~

A transfer is four-phase on ``reg_clk``: the host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the port raises ``reg_ack``
(with ``reg_rdata`` for a read) when the access is done; the host drops
``reg_req``; the port drops ``reg_ack``. ``reg_rdata`` is zero while
``reg_ack`` is low. The host must not raise ``reg_req`` again before
``reg_ack`` has fallen. While the core is in reset a request waits. A write to
a read-only address or an unmapped address is acknowledged and ignored; a read
of an unmapped address returns zero.

A read copies its register in one ``clk`` cycle, so the fields of one word
always belong together. A read in the cycle in which a register changes
returns either the value before the change or the value after it, and which
of the two is free.

A reset of one side during a transfer has these outcomes:

* ``rst_n`` while a transfer waits for its ``reg_ack``. The transfer completes
  after the core leaves reset. A write is then made on the reset values, even
  if the core had made it once before the reset, and a read returns the value
  after the reset. A write acknowledged before ``rst_n`` falls is cleared by
  the reset like the rest of the configuration. When the acknowledge and the
  reset fall within a few cycles of each other, either outcome may occur.
* ``reg_rst_n`` while a transfer is pending. The front end drops ``reg_ack``
  and forgets the transfer, and the core finishes its own half alone. A write
  that had reached the core is made, one that had not is lost, and near that
  boundary which one applies is free. If the host keeps ``reg_req`` high
  through the reset, the front end starts the transfer again once the core has
  dropped its acknowledge, so a write is made (again) and the host gets its
  ``reg_ack``.

The register port must be idle while ``test_mode`` changes, and is not used
in test mode, where its tree runs on ``clk``. It works during MBIST, except
that the memory windows then return undefined words.

Register map
~~~~~~~~~~~~

Word addresses. Configuration registers reset to the value shown with
``rst_n``, and reach the partitions at the next epoch start. Bits outside a
register's fields read 0, and writes to them are ignored.

=======  ================  ====  ==========  ==========================================
addr     name              rw    reset       contents
=======  ================  ====  ==========  ==========================================
0x000    ID                ro    0x0CE00007  bits 3:0 TAPS, bits 31:4 0x0CE0000
0x001    FORGET            rw    2           bits 1:0 F (1 or 2; 0 and 3 read back as
                                             written and act as 2)
0x002    MIN_COUNT         rw    16          bits 15:0, least count for a measured
                                             mean
0x003    DEFAULT_VAR       rw    0x0040      bits 15:0, variance used below MIN_COUNT
0x004    PIVOT_MIN         rw    64          bits 31:0, least pivot
0x005    DRIFT_MAX         rw    0x0800      bits 15:0, largest tap change once
                                             acquired (Q7.8)
0x006    DIVERGE_LIMIT     rw    3           bits 3:0, diverged fits in a row that
                                             clear acquired (0 acts as 1)
0x008    STATUS            ro    0           bits 3:0 acquired, bits 7:4 committed
                                             valid, bit 8 MBIST done, bit 9 MBIST
                                             fail (any macro), bit 10 MBIST abort
0x009    EPOCH             ro    0           bits 31:0, epochs since reset
0x010+t  DROPPED_t         ro    0           bits 15:0, dropped beats of tributary t
                                             in the epoch whose snapshot the top
                                             fetched last, updated at that fetch
                                             during the next epoch
0x014+t  SKIPPED_t         ro    0           bits 15:0, skipped beats of the same
                                             epoch, updated at the same fetch
0x018+t  DIVERGED_t        ro    0           bits 15:0, diverged fits since reset
                                             (saturating)
0x020+   TAPS_t_i          ro    0           address 0x020 + 8t + i (i < TAPS):
                                             last accepted tap i of tributary t,
                                             sign-extended. The other addresses
                                             of 0x020 to 0x03F read 0.
0x040+t  STORE_t           ro    0x00000900  reference store state of tributary t:
                                             bit 0 committed valid, bit 1
                                             committed slot, bit 2 filling, bit 3
                                             pending, bits 7:4 run, bits 11:8
                                             COMMIT_RUN in effect (4 or 9)
0x044+t  STORE_EPOCH_t     ro    0           bits 31:0, epoch in which the
                                             committed set of tributary t streamed
0x400+   TAP_HISTORY       ro    undefined   address 0x400 + 2a + h: half h (0 low,
                                             1 high) of tap history word a
0x800+   REF_STORE         ro    undefined   address 0x800 + 2a + h: half h of
                                             reference store word a (0 to 255),
                                             pair k of slot s of tributary t at
                                             a = 64t + 32s + k
=======  ================  ====  ==========  ==========================================

Tributaries are numbered XI 0, XQ 1, YI 2, YQ 3.

Register accesses meet the estimator in these places:

* Memory windows. A read of the tap history or of the reference store
  competes with the estimator's own use of that macro. The estimator has
  priority, and the read completes in a later cycle. A read never delays a
  fit's write to the tap history, a stream or a playback. A read of a word
  that the estimator writes during the access (a fit's word in the tap
  history, a fresh pair in the reference store) returns the old or the new
  word, and which of the two is free. The two halves of a word are two reads,
  so they can come from either side of such a write. While ``bist_mode`` is 1
  the collars own the macros, and a window read returns an undefined word.
* Store state. A read of STORE_t or STORE_EPOCH_t in the cycle of a commit
  returns the state before or after it. The fields follow the specification's
  reference store section: a playback in epoch ``n`` sends the set that
  STORE_t showed as committed at the start of ``n``.
* Configuration. The top samples the configuration registers at each epoch
  start. A write whose ``reg_ack`` has risen before an epoch start is in force
  from that start on. A write still waiting for its ``reg_ack`` at an epoch
  start takes effect at that start or at the next one, and which of the two
  is free.
* FORGET and the run. A verdict that arrives in the cycle in which a write of
  FORGET takes effect counts as arriving after the write, so it leaves the
  run at 0.

TAP
~~~

The instructions and registers are listed in the specification's TAP section.
A typical MBIST run: select BIST_CTRL and write 11 (``bist_mode`` and start
in one update, or 01 and then 11), wait at least 2,620 ``clk`` cycles,
select BIST_STATUS and shift out 199 bits, bit 0 (done) first. MBIST
overwrites every memory: write 00 to BIST_CTRL and then reset the core
(``rst_n`` low for at least 16 cycles) before traffic. The cycle-by-cycle
procedure and the run time are in the Ontario-CE production test document.

The TAP meets the core in these places:

* ``bist_mode`` and start cross to ``clk`` through synchronizers of their
  own, and the MBIST controller takes each update of BIST_CTRL as one word
  once both bits have settled. An update that raises start and leaves
  ``bist_mode`` at 1 (00 to 11, or 01 to 11) starts a run. Any other update
  (01 to 10, 10 to 11, 11 to 01, 01 to 00 and so on) starts nothing, then or
  later, and leaves done and the results as they were. A new run therefore
  needs start at 0 in an earlier update (a write of 01 or 00) before the
  next 11. The outcome of each update and the settle window are given in the
  specification, section ECO 1: MBIST start.
* A core reset during a run stops it and clears done and the result of every
  collar. A core reset starts no run, whatever BIST_CTRL holds, and a start
  written while the core is in reset is dropped. After the reset, a run needs
  a new update that raises start, even if BIST_CTRL still holds 11.
* Clearing ``bist_mode`` during a run or its drain, by a write or by a TAP
  reset (``trst_n``, or Test-Logic-Reset through ``tms``, which both clear
  BIST_CTRL), ends the run at once with done at 0. The macros go back to the
  core with whatever the run left in them, so the core is reset before
  traffic as after a complete run. Such a clear also sets STATUS bit 10 (MBIST
  abort), so that a run cut short reads apart from one still going. The bit
  is set as well when the clear lands in the cycle in which a start is
  taken, which loses the start and leaves the collars' results of the run
  before. The next start that is taken and a core reset clear it. A fail bit
  at 0 after an abort is no pass. The cycles are given in the specification,
  section MBIST abort flag.
* done rises only when a run has completed with ``bist_mode`` at 1. It then
  stays 1, through updates that start nothing and with ``bist_mode`` cleared,
  until the next start or core reset. A read of BIST_STATUS before done is 1
  shows done at 0, and its other bits are undefined, since they are captured
  without a synchronizer.
* IDCODE, BYPASS and BIST_STATUS run on ``clk`` while ``test_mode`` is 1, and
  are read with ``test_mode`` at 0. ``test_mode`` and ``bist_mode`` are never
  set together.

IDCODE
~~~~~~

The IDCODE register holds 32 bits and is the one that the TAP selects after a
reset. Its bits are shifted out on ``tdo`` from bit 0. The 1.06 GHz die
reads 0x3CE01F0F (version 3), and the 1.2 GHz grade 0x9CE01F0F (version 9).

=====  =====================  =======  ==================================================
bits   field                  value    source
=====  =====================  =======  ==================================================
31:28  version                3, 9     the four revision cells of the TAP, set in metal
27:12  part number            0xCE01   the RTL
11:1   manufacturer identity  0x787    the RTL
0      marker                 1        the RTL, as IEEE 1149.1 requires of an IDCODE
=====  =====================  =======  ==================================================

The version counts metal revisions. Every later metal-only change of a die
raises it by one, within 1 to 7 on the 1.06 GHz die and 8 to 15 on the
grade. The part number and the manufacturer identity do not change with the
version. The register reads correctly only with ``test_mode`` at 0 (see
above).

Partition ports
---------------

The partition has the detector ports without the tributary prefix
(``smp_``, ``dec_``, ``ref_``) on its north edge and these on its south edge.
Every input is registered in the partition and every output comes straight
from a register.

=====================  =====  ====================================================
port                   dir    meaning
=====================  =====  ====================================================
clk                    in     core clock
rst_n                  in     core reset from the top, already synchronous
epoch_start            in     one-cycle pulse at each epoch start
fit_up_valid           out    word on fit_up_data
fit_up_last            out    last word of a packet
fit_up_data[15:0]      out    packet word
fit_dn_valid           in     word on fit_dn_data
fit_dn_last            in     last word of a packet
fit_dn_data[15:0]      in     packet word
bist_mode              in     collars own the macros
bist_cmd_valid         in     an MBIST operation this cycle
bist_cmd_write         in     write (1) or read and compare (0)
bist_cmd_addr[7:0]     in     address; collars ignore addresses from 64
bist_cmd_data          in     data background, replicated to every bit
bist_fail[4:0]         out    fail flag of macro j (0 history, 1 to 4 banks)
bist_fail_addr[29:0]   out    first failing address of macro j in bits 6j+5:6j
scan_en                in     scan shift enable
scan_in[7:0]           in     chain inputs
scan_out[7:0]          out    chain outputs
=====================  =====  ====================================================

Fit links
~~~~~~~~~

``fit_up`` (partition to top) and ``fit_dn`` (top to partition) carry packets
of 16-bit words, one word per cycle while valid is high, with last on the
final word. A packet's first word is its header, with the packet type in bits
15:12. Words of one packet are sent in consecutive cycles. 32-bit values go as
two words, low half first.

=========  ====  ==========  ======================================================
link       type  name        words after the header
=========  ====  ==========  ======================================================
fit_dn     1     FETCH       none; asks for the last snapshot
fit_dn     2     FIT         header bit 0 accepted; then TAPS taps (Q7.8)
fit_dn     3     PLAYBACK    header bits 4:0 pair k; then 4 words, pair k's 64 bits
fit_dn     4     CONFIG      F, MIN_COUNT, DEFAULT_VAR (3 words)
fit_up     1     SNAPSHOT    R terms (row by row, i <= j), then p terms, then
                             dropped and skipped counts: each a 32-bit value
fit_up     2     REFPAIR     header bits 4:0 pair k; then 4 words, pair k's 64 bits
=========  ====  ==========  ======================================================

A FIT packet for fit ``E`` arrives during epoch ``E+1``. PLAYBACK packets for
the set of epoch ``E+2`` arrive during ``E+2``, each at least 8 cycles before
its pair's output cycle. A REFPAIR packet is sent for every pair of a fresh set,
starting within 8 cycles after the pair goes out on ``ref_data``. The partition
answers a FETCH with a SNAPSHOT packet; it sends one packet at a time, and a
SNAPSHOT may wait behind a REFPAIR.

Packets meet the partition's own schedule in these places (``c`` is the
partition's epoch cycle):

* FIT and the epoch start. At each epoch start the partition latches the
  verdict and taps of the last FIT packet whose last word it registered since
  the previous start. With none, the epoch sends nothing. A FIT packet whose
  last word is registered in the cycle with ``c = 0`` counts for the following
  start, so its last word must be on the ports by ``c = 4094`` to count for the
  coming one. The accepted bit is taken from the header as it arrives, so a
  FIT packet must not be in progress across ``c = 0`` after another FIT packet
  of the same epoch, because the start would pair its verdict with the taps
  of the earlier packet, or with a mix of both. The top's fit sequence ends in
  time, which an assertion in the top's fit control checks in simulation.
* PLAYBACK and the stream. The verdict latched at an epoch start fixes
  whether the epoch sends a fresh set, a playback or nothing. In an epoch
  that sends a fresh set or nothing, PLAYBACK packets are ignored. In a
  playback epoch the partition holds one pair, and each PLAYBACK packet
  replaces the pair held. Pair ``k`` goes out only if its packet has arrived
  by the deadline of the specification's epoch timing section, and otherwise
  ``ref_valid`` stays low in its output cycle. The last pair of
  a set, in cycle 63 of the next epoch, follows the kind of its own epoch.
* FETCH and the epoch end. A SNAPSHOT starts only in the windows given in the
  specification's epoch timing section, and never from ``c = 4032`` on. A
  FETCH that finds no window before the copy at the epoch's end is answered
  after it, with the newer snapshot. A FETCH that arrives while another one
  waits is answered by the same SNAPSHOT.
* CONFIG and the merge. The fields of a CONFIG packet take effect one by one
  from the cycle after they are registered, so a CONFIG packet after
  ``c = 63`` would change them partway through the epoch's merge slots. The
  top sends CONFIG before ``c = 63``.

MBIST pins
~~~~~~~~~~

The operation pins are a broadcast: a collar applies an operation in the
cycle after it has been registered at the partition's port, in the order given.
``bist_fail`` and ``bist_fail_addr`` are static once the controller has
finished and are cleared by a new start. At each start the controller sends
one cycle with ``bist_cmd_write`` high and ``bist_cmd_valid`` low, which clears
every collar. ``bist_mode`` is registered at the port like the operation
pins. An operation reaches the macro, and a read is compared, only if
``bist_mode`` is 1 in the cycle in which the collar would apply it, so an
operation on the pins in cycle ``t`` counts only with ``bist_mode`` at 1 in
cycle ``t + 1``. An operation still on its way when ``bist_mode`` falls is
dropped, and the results keep what the run found before. The top sends no operation with
``bist_mode`` at 0.
