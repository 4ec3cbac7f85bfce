Testbench runs
==============

The self-checking testbench (tb/, model/) has ten runs. Each checks every memory word that a capture wrote, the
counters and registers over SPI, and the pins at their exact edges, against the reference model. Run test_modes
checks the test modes at the pins. The seconds below are the simulators' wall times in ``signoff run
signoff/botley.toml --only bench -j 4`` on a loaded machine, 27.8 s for the bench check. A failed check prints
BENCH FAIL and ends the run with ``$fatal``, so a failing run also exits with status 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Seconds
     - Covers
   * - workload
     - 0.8
     - Full records every cycle, trigger, post region to the full freeze, then a limit freeze
   * - registers
     - 2.9
     - Reset values, SPI protocol, reads with FCLK stopped, status byte (R4), SPI_CS_N rising with the last edge
       at 20 FCLK phases (R6), IRQ, clamping
   * - records
     - 4.8
     - Fail densities, record kinds and packing, trigger placements (R1), trigger on a passing vector (S6)
   * - ring
     - 2.6
     - Wrap, RING_POS and WRAPPED with an earlier capture's words (S1), PRE_DEPTH 1 and 4090, PRE_DEPTH-only change
       (S5), arming before DRAINED (S2)
   * - freeze
     - 8.2
     - Each cause and causes in one cycle, STOP during traffic, writes during capture, minimum post region (R8),
       reads around the drain (S2)
   * - long
     - 2.5
     - Single-channel fails over 67,000 cycles decoded from memory alone (R2), a 32-word ring of compact records
       (S4)
   * - resets
     - 3.2
     - Each reset in mid-traffic, minimum lengths alone and together from a random start, RST_N in each cycle of a
       write, a read and the opcode (R7)
   * - random, seeds 1 and 2
     - 2.0 and 1.9
     - Random configurations, streams and writes during capture
   * - test_modes
     - 1.2
     - Capture and shift mode: output edges by group, latencies in capture pulses, SRAMs disabled, RST_N in
       capture and in shift mode with the rests after it, SPI on chain 3's clock, the rest after each SCAN_EN change

Figures: ``bench_throughput_pct`` 100 (2995 of 2995 valid vectors recorded before the memory filled) and
``bench_freeze_latency_cycles`` 7 (limit freeze 5, full freeze 7) in zero-delay RTL.

Faults the bench found
----------------------

- **Stop accepted one vector too many.** Run freeze, case "STOP during traffic": channel 0 failed in every vector,
  so COUNT[0] placed the last accepted vector at edge 343865, and FREEZE was seen high at edge 343869 where the
  interface gives 343870. The commit enable in ``botley_channels`` left out the stop request that sets FROZEN. The
  stop request now blocks that commit like the limit OR, and the run passes.
- **TRIGGER interrupt one edge later than written.** Run records, case "IRQ pin on the trigger": IRQ rose at edge
  506378, one edge after the interface's rule. The registers set the bit from the registered trigger pulse, beside
  the TRIGGERED output register. Moving it one edge earlier would put the far register block on the limit loop's
  timing path, so the interface now states the edge as built.

Reads with FCLK stopped
-----------------------

The interface (SPI transactions) says that a read with FCLK stopped returns 0 for any word whose fetch has not been
acknowledged when its first bit is shifted out. Run registers checks this in the case "reads with FCLK stopped after
the address". It writes IRQ_ENABLE 5, PRE_DEPTH 77, POST_LIMIT 99 and MASK A5C30F96, and reads the six words from
IRQ_ENABLE to MASK twice, with FCLK held low from the SCK edge that completes the address for 1.5 us and then for
4 us. The short pause ends while word 0 is shifted out, and the long one while word 1 is.

The bench cannot see an acknowledge, so it judges each word by when FCLK ran. The fetch of word 0 may start once
the address is in, and that of each later word once the word before it starts to shift out. A word must read 0
when FCLK was stopped from that start until its own first bit. It must read its register when FCLK ran from the
start of the previous word's fetch, because that is a normal read. Every other word may read either. A read of the
same six words with FCLK running follows, and every word must read its register. The RTL returns 0 in words 0 and 1
after the short pause and in words 0 to 2 after the long one, and the register in every later word.

With the bench built by Verilator as the bench check builds it and run with ``+test=registers``, a copy of
``rtl/botley_spi.sv`` without the update of ``fetch_raised`` at the start of later words fails with ``word 1 (0005)
of a read with FCLK stopped for 1500 ns expected 00000000 or 0000004d seen 00000005``. Run with ``+keep_going``, the
long pause fails it too, with 00000005 in word 2. The unchanged RTL passes, and ``signoff run signoff/botley.toml
--only bench`` passes on commit ``367c3b0`` in 41 s. In the seed-2 mutants check below, mutant 99 fails run registers
with the same line.

Test modes
----------

Run test_modes drives TEST_MODE and SCAN_EN as the interface describes them under Test modes. The RTL has no scan
chains, so the run judges only what holds both for the RTL and for a netlist with chains: the edges at which the
outputs change, the functional logic in capture mode, RST_N and the SRAMs.

1. A functional capture with PRE_DEPTH 8 writes ring and post-region words that the model knows.
2. A capture armed in functional mode continues in capture mode with one vector held for each rotation, the
   trigger second and the crossing of LIMIT[5] = 3 fourth. Every output must change on the common capture edge,
   and TRIGGERED, IRQ, FREEZE and ARMED must change 3, 4, 4 and 4 capture pulses after the vector that causes it,
   which are the functional latencies counted in pulses.
3. Back in functional mode, STATUS, IRQ_STATUS, TRIG_PTR, RING_POS, COUNT[5] and FIRST_ADDR[5][0] must show that
   capture, and the memory must still hold the words of step 1, because the SRAMs were disabled.
4. In capture mode RST_N must clear FREEZE, IRQ, ARMED, TRIGGERED and SPI_MISO within 1 ns. The groups must then
   rest for four edges, and the SPI target, clocked by chain 3, must raise SPI_MISO for status bit 6 on the second
   capture pulse (edge 9 after RST_N rises), read status byte 42 and shift out zeros during the address and dummy
   bits.
5. A second such transaction raises SCAN_EN after status bit 6 and lowers it after four shifts of chain 3. SPI_MISO
   may change only on chain 3's edges: the common edge in capture, the fourth edge of a rotation in shift, and never
   in the rotation of rest after each change. Status bits 5 and 0 differ from the bits before them and fall on the
   first pulse after each rest, so a missing rest moves their change into it.
6. RST_N falls in shift mode, in the rest after SCAN_EN rises, while SPI_MISO holds status bit 6. The outputs must
   clear within 1 ns, and after the release no output may change in the two rests (edges 1 to 8) and each only on
   its chain's edge from edge 9 on. The chains shift what the bus brings, so only those edges are judged. A
   transaction then starts with RST_N in shift mode and lowers SCAN_EN after edge 5, so that the scan enable rises
   at edge 4 and falls at edge 8 without a shift between. Status bit 6 must come on edge 17, the second pulse after
   three rests, and the status byte must read 42.
7. After RST_N in functional mode, a functional capture must match the model.

Each check was seen to fail once on a broken copy of the RTL, with the bench built by Verilator as the bench check
builds it and run with ``+test=test_modes``:

.. list-table::
   :header-rows: 1

   * - Break
     - First failing line
   * - No rest after a SCAN_EN change (tests/cases/scan_enable/no_rest.patch)
     - SPI_MISO changed to 0 at FCLK edge 69801, edge 4 of a rest rotation
   * - Stagger gates never in shift (``shift_mode`` taken as 0 in the gate enables)
     - SPI_MISO changed to 0 at FCLK edge 69802, edge 1 of a shift rotation
   * - Capture mode gates group g on its shift edge instead of the common edge
     - output 3 changed at FCLK edge 39012, off the common edge 2 mod 4
   * - SRAM bank enables left on in test mode
     - memory word 0 changed in test mode: c0000000_00000020_80000f00_0000000e, before
       70971c00_0017001d_602b2000_0015001b
   * - SCK multiplexer's test input tied to 0
     - SPI_MISO did not rise for status bit 6 after RST_N in test mode
   * - SPI_MISO tied to 1 in test mode
     - output 3 changed at FCLK edge 39015, off the common edge 1 mod 4
   * - RST_N ignored in test mode
     - outputs {TRIGGERED, ARMED, IRQ, FREEZE, SPI_MISO} 10110 1 ns after RST_N fell in test mode
   * - Reset synchronizer not bypassed in test mode
     - SPI_MISO rose for status bit 6 on edge 11 after RST_N rose, expected edge 9
   * - RST_N sets the scan-enable register instead of clearing it
     - SPI_MISO rose for status bit 6 on edge 13 after RST_N rose, expected edge 9
   * - No rest after RST_N (``quiet`` cleared by it)
     - SPI_MISO rose for status bit 6 on edge 5 after RST_N rose, expected edge 9
   * - RST_N starts the rotation at its second edge (``phase`` reset to 0010)
     - SPI_MISO rose for status bit 6 on edge 8 after RST_N rose, expected edge 9
   * - RST_N loads the scan-enable register from SCAN_EN
     - SPI_MISO rose for status bit 6 on edge 13 after RST_N rose, expected edge 17 (step 6)
   * - SPI_MISO register without reset
     - outputs {TRIGGERED, ARMED, IRQ, FREEZE, SPI_MISO} 00001 1 ns after RST_N fell in shift mode
   * - Delayed scan enable without reset (survivor 9 of the default draw)
     - none, the run passes

The last break leaves the scan enable high for one FCLK edge after RST_N falls in shift mode. The scan inputs of the
output multiplexers are tied low in the RTL, and the functional outputs are cleared with RST_N, so no output
differs. In run F11's final netlist the four chains end in flip-flops with a reset (``encode_addr[21]``,
``mask_fail[30]``, ``stored_cycle[31]`` and the SPI target's ``shift_in[0]``), so there too every scan output is 0
while RST_N is low, and the late scan enable shows at no pin. Step 6's edge check is reached first by none of the
breaks. Run with ``+keep_going``, the phase break fails it too (SPI_MISO changed to 1 at FCLK edge 70418, edge 3 of
a shift rotation).

Steps 4 and 6 hold for a netlist with chains as well: run test_modes with them passes on run F11's synthesized and
final netlists from three random starts and from all ones, built by Verilator as the gatesim check builds them.

The interface leaves open the following, which the run therefore takes from what it sees or leaves unjudged:

- Which edge of a rotation carries the common capture edge after a change of TEST_MODE. The run takes the rotation
  from the first output change.
- What FREEZE, IRQ, ARMED and TRIGGERED show in shift mode before scan insertion.
- Whether the registers keep their values across a change of TEST_MODE with SCAN_EN low. Steps 2 and 3 rely on it.

Coverage and mutants
--------------------

The figures below are for the RTL of commit ``322de05``, with the bench of commit ``7c58093`` (before) and with the
bench of this record (after). They come from ``signoff run signoff/botley.toml --only coverage,mutants -j 4``, with
``--seed 2`` or ``--seed 3`` for the other draws. The default draw before is sign-off S11, and seed 2 before was run
with ``--only mutants -j 2``, without coverage. Seed 2 after is newer. It comes from ``signoff run
signoff/botley.toml --only coverage,mutants --seed 2 -j 3`` on commit ``367c3b0``, whose RTL is that of ``322de05``
and whose bench adds the reads with FCLK stopped. That run took 7 min 5 s, 89 s for coverage and 423 s for mutants.

.. list-table::
   :header-rows: 1

   * - Draw
     - Lines
     - Branches
     - All modules
     - Control logic
     - Survivors
   * - default seed, before (S11)
     - 99.69%
     - 98.58%
     - 27 of 30
     - 19 of 20
     - 3, 8, 9, 107
   * - default seed, after
     - 99.69%
     - 98.58%
     - 27 of 30
     - 19 of 20
     - 3, 8, 9, 107
   * - seed 2, before
     - not run
     - not run
     - 30 of 30
     - 17 of 20
     - 92, 99, 104
   * - seed 2, after
     - 99.69%
     - 98.58%
     - 30 of 30
     - 18 of 20
     - 92, 104
   * - seed 3, before
     - 99.69%
     - 98.58%
     - 28 of 30
     - 19 of 20
     - 6, 11, 92
   * - seed 3, after
     - 99.69%
     - 98.58%
     - 28 of 30
     - 19 of 20
     - 6, 11, 92

Lines are 650 of 652 and branches 278 of 282 in every run. The new checks of run test_modes catch no mutant of these
draws that the runs did not catch already, and the reads with FCLK stopped catch mutant 99 of seed 2. On the RTL
before commit ``322de05``, adding run test_modes took lines from 98.77% to 99.69% and branches from 96.45% to 98.58%,
and caught the test-mode survivors of that RTL's draws.

What is not covered is count saturation (``rtl/botley_channel.sv:36``), an access that waits out the arm pulse
(``rtl/botley_regs.sv:210``), and the write at POST_LIMIT: the allocator's branch for it
(``rtl/botley_allocator.sv:124``) and the ERR_OVERRUN path (``rtl/botley_regs.sv:427``). The proof under Writes at
POST_LIMIT shows that the last two cannot be reached in functional mode.

Each survivor was judged as follows.

- Default draw, 3, 8 and 107: each was run against a mutated copy of the RTL and changed no output.
  ``request_data[20]`` changes only after the SCK side has seen the acknowledge, the inverted clock of one entry
  gate loads the same stable data half a cycle early behind its valid bit, and ``read_bank`` reloads the same bank
  on every idle cycle.
- Default draw, 9: the delayed scan enable without reset falls one FCLK edge late when RST_N falls in shift mode.
  The interface now says that it falls at once, and run test_modes checks RST_N in shift mode, but no pin shows
  the difference (see Test modes above).
- Seed 2, 92: ``request_write`` is stuck at 0 as the condition of the read data load in the handshake of
  ``rtl/botley_regs.sv:217``, so every performed write clears the FCLK side's read data. The proof under Read data
  after a write shows that the SCK side never copies the read data while a performed write is the last access to
  have ended, so the mutant changes no output. It covers functional mode and, with TEST_MODE held, the test modes of
  the RTL. Sign-off's own equivalence check does not decide the mutant, so it stays in the survivor column above.
- Seed 2, 99: ``is_read`` inverted in the condition that updates ``fetch_raised`` at the start of each later word
  (``rtl/botley_spi.sv:169``). The SCK side then no longer notes whether it raised the fetch of the next word, so the
  word after a fetch that was still outstanding is loaded from the read data instead of 0. With FCLK running at
  100 MHz every fetch is back in time, so only a read with FCLK stopped shows it, and the interface states what such
  a read returns. The reads with FCLK stopped in run registers now catch it, so it no longer survives: word 1 of the
  read with the short pause returns IRQ_ENABLE's 00000005 instead of 0 or PRE_DEPTH (see Reads with FCLK stopped).
- Seed 2, 104, and seed 3, 92: both act only on a write blocked at POST_LIMIT, which the proof below shows cannot
  occur in functional mode.
- Seed 3, 6: ``settled`` rises at drain count 2 instead of 3, so DRAINED rises one edge earlier, inside the
  interface's allowance of 8. Among the proof's invariants is that no record is left in the commit and encoder
  stages from drain count 2 on, so the early flush loses no record.
- Seed 3, 11: the mask stage's fail vector without reset. Its valid bit is reset, and no run shows a difference.

Writes at POST_LIMIT
--------------------

``scripts/formal_proof.sh post_limit`` (``make check-post-limit``) proves with SymbiYosys that in functional mode the
allocator is never handed a post-region word at or beyond POST_LIMIT, so ERR_OVERRUN never sets and survivors 92 of
seed 3 and 104 of seed 2 cannot change an output. The harness (tests/formal/post_limit.sv) instantiates
``botley_core`` with TEST_MODE and SCAN_EN low and starts it in reset. RST_N, the fail bus and the masked fail vector,
the SRAM outputs, the limit flags, the choice between a compact and a full record and every SPI word that reaches the
FCLK side are free, so the proof covers any register write or arming at any FCLK edge. The clock gates pass FCLK,
which is exact for the stagger gates in functional mode. The RTL's own assertions are removed and only the harness's
are proved.

The proof rests on the count of words still to come. When the crossing word leaves the packer, the commit and
encoder stages can hold three records, and one more is committed at that edge, the last before the full freeze
blocks the commits. Four full records and the half that the packer may hold make at most five words, and RESERVE (5)
leaves exactly that room. The harness asserts this bound, the clamped region sizes and the draining rules as
invariants, which makes the property inductive.

.. list-table::
   :header-rows: 1

   * - Task
     - Input
     - Result
     - Seconds
   * - prove (k-induction, depth 4)
     - RTL
     - passes: no blocked write, ERR_OVERRUN never set
     - 2
   * - reach (cover, up to 40 steps)
     - RTL
     - a capture fills its post region exactly to POST_LIMIT and drains, at step 26
     - 13
   * - search (bounded, 32 steps), ``--selftest``
     - RESERVE 4 (tests/cases/post_limit/reserve_four.patch)
     - fails: a write blocked at POST_LIMIT at step 23
     - 4
   * - prove
     - RESERVE 4
     - fails its induction step on the bound of the words still to come
     - 2

The cover shows that the free inputs do not keep a capture away from POST_LIMIT. The search on RESERVE 4 shows that
five words of reserve are needed as well as enough. The proof does not model the test modes. In capture mode every
group is clocked on the common edge, so the pipeline runs as in functional mode, but that is not proved.

Read data after a write
-----------------------

``scripts/formal_proof.sh read_data`` (``make check-read-data``) proves with SymbiYosys that the SCK side loads the FCLK
side's read data only when the access of its own request left it there, so a performed write is never the last
access to have ended when a data word is loaded, and survivor 92 of seed 2 cannot change an output. The harness
(tests/formal/read_data.sv) instantiates ``botley_clock``, ``botley_spi`` and ``botley_regs``, wired as in
``botley_core``, and starts them in reset with SPI_CS_N high. After that RST_N, FCLK, SCK, SPI_CS_N and SPI_MOSI are
free, the edges of each clock free of the others (``multiclock on``), and so is every input of the register block
from the capture path, the statistics and memory words and their valid bits among them. The proof therefore holds for
any ratio of SCK to FCLK, with FCLK stopped, for RST_N pulses shorter than the interface allows and for SPI_CS_N
rising anywhere in a word. TEST_MODE is a free constant. In the test modes the group clocks of the register block
and the SPI target are free as well, which covers their staggered and common pulses in the RTL, where no scan chain is
stitched yet. The clock gates pass FCLK, which is exact in functional mode. The RTL's own assertions are removed and
only the harness's are proved.

The harness notes which event last ended on the FCLK side, at the edge where the register block flips the
acknowledge, with the request toggle of that access. The event is RST_N, a read, a request dropped in the reset
hold-off, or a performed write, which is counted although the RTL leaves the read data as it is. While the SCK side
counts the first bit of a read word with its fetch acknowledged, which is when its falling edge copies the read data
into the MISO shift register, the harness asserts that the last event is not a write, and that it is the read or
the drop of the current request toggle, or RST_N with the toggle still clear.

The mutant clears the read data at exactly the edges where the harness notes a write, and the read data goes nowhere
but that copy. The two designs therefore hold different read data only while a write is the last event, which the
assertion excludes at every copy, and SPI_MISO is the same. The part on the toggle is stronger than the mutant
needs. Because the toggle has one bit, it tells the current request from the one before it but not from one two
requests back.

.. list-table::
   :header-rows: 1

   * - Task
     - Input
     - Result
     - Seconds
   * - prove (abc pdr, unbounded)
     - RTL
     - passes: the assertion is proved
     - 1082
   * - reach (cover, up to 140 steps)
     - RTL
     - a data word copied from its own read at step 70 in functional mode and at step 65 in a test mode, a
       performed write in functional mode at step 123
     - 825
   * - search (bounded, 90 steps), ``--selftest``
     - memory read acknowledged as it starts (tests/cases/read_data/early_acknowledge.patch)
     - fails at step 65: a test-mode read of address 0x50F7 copies the read data while RST_N is still its last
       writer and the request toggle is set
     - 11
   * - prove
     - the same patch
     - fails at step 67 on the same assertion
     - 14

The prove time is from ``make check-read-data`` at commit ``6dd5977``, beside two other proof runs. That run's
reach task was stopped for time, and the reach time is from ``sby -f read_data.sby reach`` on a copy of the same
commit. The self-test time is from ``make test-read-data``, and the prove on the patch ran with ``sby -f
read_data.sby prove`` in a copy of the self-test's folder. The time of abc pdr varies much from run to run. The
same assertion passed in 143 s on the harness before its last comment, and with the two parts of the check as two
assertions runs took 304 s and 1116 s, or were stopped undecided after 36 minutes. A later ``make check-read-data`` at commit ``fb91e3b``, beside a flow run, passed whole in 27 min 23 s: prove
750 s and reach 893 s, with the same three covers reached at steps 65, 70 and 123. ``make test-read-data`` there
failed its search in 10 s as required. Until its time is steady the check is not part of ``make ci``. The proof rests on two-valued flip-flops and does not
model metastability in the synchronizers.

Four-state simulation
---------------------

``scripts/four_state_sim.sh`` simulates the RTL in Icarus from unknown inputs with the kit's own cell models and
checks FREEZE, IRQ, ARMED, TRIGGERED and SPI_MISO on 1859 FCLK edges after reset and after an SPI write and read. Its
self-test catches an IRQ register without reset. It first failed on the synthesized netlist, because the SPI request
toggle had no reset (SPI_CS_N must not clear it, review finding R6) and powered up unknown, so that ARMED was unknown
10 edges after RST_N rose. Commit ``e73f18d`` resets the toggle from RST_N in ``botley_spi``, and the simulation then
passed on the synthesized netlist and on the final netlist (runs/pass2.rst). It passes on the RTL and on the final
netlist of run F15 (``make check-four-state``, 1859 FCLK edges each). Since the reset synchronizer also takes the
assertion of RST_N, the FCLK domain enters reset two FCLK edges after RST_N falls, and the RTL's assertions report
the unknown state of those edges (20 messages on the RTL). The script counts them apart and judges only the
messages after the release.