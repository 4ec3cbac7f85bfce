Botley design review
====================

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases
through it. A second reading of the plan added the cases S1 to S6. Every fault below has been fixed in the plan and
the specification. The last column names the test or run that covers it; the run records in runs/ say which of them
have been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - PRE_DEPTH 256, ring pointer at word 37. A compact record waits as the held half, then the trigger vector gives a
       full record. Padding the held half into word 37 and writing the trigger at word 256 needs two rows in one
       cycle on the shared address bus.
     - High
     - The trigger is not padded. The held half becomes the lower half of word PRE_DEPTH and TRIG_PTR counts halves.
     - Bench run records: trigger after a compact record, after the head of a straddling full record, on an aligned
       word, at full records every cycle, each against the model's memory image.
   * - R2
     - One channel fails every cycle from arming, trigger at cycle 200,000. Full records come only when stamp bits
       39:16 change, so the ring holds compact records only and no word gives the upper stamp bits. The oldest ring
       word can also start with an unmarked full tail.
     - High
     - A 2-bit tag on every half. A full record is forced first after arming, at the trigger and after 126 compact
       records. The reader skips a leading tail.
     - Bench run long: single-channel fails over 67,000 cycles with the ring wrapped, then a mixed stream, decoded
       from the memory image alone.
   * - R3
     - The output pad takes 4.24 ns into 10 pF at the slow corner. FREEZE loaded at edge 7 reaches its pad at 78.3 ns
       and meets edge 8 only while FCLK to pad stays under 10 ns, but the constraint allows 12 ns.
     - Medium
     - The full decision loads the FREEZE output register at edge 6, the edge at which the allocator registers it.
     - Bench figure freeze_latency_cycles for both causes (at most 8), and the FREEZE path in sign-off timing at the
       slow corner.
   * - R4
     - SPI_CS_N falls and the host samples bit 7 at the first rising SCK edge. No falling edge has launched anything,
       and a synchronizer clocked by the first two rising edges feeds bit 5 at the earliest.
     - Medium
     - Status bits 7 and 6 are constants (0, 1). Bits 5 to 0 come from the SCK-domain synchronizer.
     - Bench run registers: status byte with the chip ready, in reset, armed, frozen and triggered.
   * - R5
     - A read that holds the SRAM enables for two edges reads again at the second, and the readout register loads
       10 ns after that launch, so the multicycle path hides a real 7.3 ns path.
     - Medium
     - One enable cycle per read with the address held.
     - Assertion in ``botley_allocator`` (one enable cycle, no other access before the load), the multicycle path's
       reason in the constraints.
   * - R6
     - A one-word write at 12.5 MHz completes at rising edge 56. A host that raises SPI_CS_N with the last falling
       edge clears the request, address and data before the FCLK side takes them.
     - High
     - The request is a toggle. The toggle and the holding registers are not cleared by SPI_CS_N.
     - Bench run registers: writes with SPI_CS_N rising with the last falling SCK edge at 20 FCLK phases, each read
       back.
   * - R7
     - A. An arm write is performed, then RST_N of minimum length arrives while SPI_CS_N stays low. The synchronizer
       clears and sees the request again after release, so the chip leaves reset armed. B. A transaction that began
       during reset completes after release and is performed.
     - Medium
     - During reset the previous-value register and the acknowledge toggle follow the synchronizer. RST_N also
       clears the request toggle and the SCK side's acknowledge synchronizer, so the handshake is idle on both sides
       at once and no toggle powers up unknown. A transaction whose status byte reported not ready raises no request.
     - Bench run resets: RST_N at minimum length in each cycle of a write and of a read transfer, and during the
       opcode, with the first access after release checked.
   * - R8
     - PRE_DEPTH 100, POST_LIMIT 102. The trigger word leaves one free word, so the full freeze is raised at once, but
       the vectors committed behind it still carry 4.5 words of full records.
     - Medium
     - POST_LIMIT is raised to PRE_DEPTH + RESERVE + 1 at arming.
     - Bench runs freeze and ring: minimum post region with full records every cycle and with compact records, and
       at the top of memory, ERR_OVERRUN checked and asserted in the allocator. The post-limit proof
       (``make check-post-limit``) shows that no word reaches POST_LIMIT in functional mode.
   * - R9
     - MISO launches on the falling SCK edge and the input pad's fall arc is 0.68 to 0.76 ns. With the SCK test mux
       at the southwest clock root, SCK would cross the die twice (about 2 ns), leaving 0.5 ns of the 10.
     - Medium
     - The SCK test mux is placed beside the SPI target. Pad delays come from the Liberty fall arcs.
     - SPI_MISO path in sign-off timing at the slow corner in func, with its excerpt in runs/.
   * - R10
     - The SCK test mux fed from a leaf of group 3's tree puts the SCK flip-flops near 3.6 ns of insertion in test
       modes, over the 3.5 ns limit and 0.8 ns after the rest of group 3.
     - Medium
     - The mux's test input comes from a trunk of its own out of group 3's stagger gate, with delay cells to put
       the SCK flip-flops' median beside group 3's.
     - The insertion and skew script in shift and capture, covering the SCK-domain flip-flops.
   * - R11
     - FB_ADDR[7] to FB_ADDR[23] span the west 1.33 mm of the north edge, but the SRAM block starts at about 0.6 mm, so
       nine or more of those pads sit over macros with no rows for their registers.
     - Medium
     - A strip of rows about 80 um high between the block and the north core edge. Insertion and port skew are
       budgeted to FB_ADDR[23].
     - The floorplan check in CI (port registers near their pads), and port skew in sign-off timing.
   * - S1
     - PRE_DEPTH 1024. Capture 1 fills the ring, capture 2 writes ring words 0 to 9 and triggers. Words 10 to 1023
       still hold capture 1's records with valid tags, and nothing tells the reader where capture 2's ring ends.
     - High
     - RING_POS gives the next ring word and a WRAPPED flag, both cleared at arming and frozen at the trigger.
     - Bench run ring: an earlier capture's words left in the ring, decoded with RING_POS and WRAPPED.
   * - S2
     - The freeze register sets at edge 3, but the crossing vector's record is written at edge 7 and the held half
       later still. A memory read or an arm in that window collides with the last writes.
     - High
     - A Draining state. Memory reads return 0 with ERR_MEM_READ until DRAINED, and an arm waits for DRAINED.
     - Bench runs freeze (memory reads around the drain) and ring (arming before DRAINED).
   * - S3
     - Shift pulses groups 0 to 3 at 0, 10, 20 and 30 ns, then SCAN_EN falls and all groups capture at 40 ns. Group 3
       has 10 ns where the constraints give 40, and a late SCAN_EN shifts chains 0 and 1 once more than 2 and 3.
     - Medium
     - SCAN_EN is taken only at the end of a rotation, and all groups rest for one rotation after a change.
     - ``scripts/scan_enable_check.sh`` (no group pulse within 40 ns of a change, no change inside a pulse) in CI, and
       the scan shift simulation (shift, rest, capture, shift) on the placed database.
   * - S4
     - PRE_DEPTH 32 and one channel failing every vector. Up to 126 compact records follow a full record, so the ring
       can hold compact records only, whose stamp bits 39:16 the plan's reader could not restore.
     - Medium
     - The full tail carries the previous record's stamp bits 39:16, so compact records are completed backwards.
     - Bench run long: stamps restored from a later full record's previous-record field.
   * - S5
     - PRE_DEPTH changed from 1024 to 3072 while POST_LIMIT stays at 2048. The trigger then starts the post region past
       its end. PRE_DEPTH 4095 makes the corrected minimum larger than the memory.
     - Medium
     - At arming PRE_DEPTH is capped at 4090 and POST_LIMIT raised to its minimum. Both are read-only while armed.
     - Bench runs ring (PRE_DEPTH-only change, PRE_DEPTH 1 and 4090) and registers (clamping, writes while armed).
   * - S6
     - The trigger vector has no unmasked fail. The packer emits no record, the allocator waits for one that never
       comes, and the post region never starts.
     - Medium
     - An accepted trigger vector always gives a full record, with a zero mask if nothing failed. FB_TRIG without
       FB_VALID is ignored.
     - Bench run records: trigger on a passing vector and FB_TRIG without FB_VALID.
