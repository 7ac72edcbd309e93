.. ============================================================================
.. design_review.rst : Bittern-RSP design review findings
.. ============================================================================

=========================
Bittern-RSP Design Review
=========================

1 Plan Review
=============

Before design work the plan was reviewed by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it step by step, recomputed its budgets and reported only the faults they
could show, each with its failing case. The plan was then fixed.

The findings are listed below with their severity, the fix now in the
specification and the testbench or flow run that covers each. Bench runs are
named by their test case, and their results are kept in the run records.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| No.   | Failing case                                 | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| R1    | With ``det_ready`` low the queue reaches two | high     | The read side of the queue and the       | ``backpressure``, with ``det_ready`` |
|       | free words and the hold stops the queue      |          | ``det_valid`` and ``det_data`` flops run | held low until the hold is raised    |
|       | itself. When ``det_ready`` returns no word   |          | outside the hold.                        | and then released. Every word must   |
|       | can leave, so the hold never releases and    |          |                                          | arrive once and in order.            |
|       | the offered word repeats.                    |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R2    | CFAR issues a map read on the last running   | high     | AHB map reads load their own holding     | ``freeze_map``, with a freeze at     |
|       | edge and the hold stops its capture. An AHB  |          | register. The capture rule was later     | each cycle phase of a CFAR read and  |
|       | map read during the hold replaces            |          | replaced by the one of case 1.           | a map read during the hold.          |
|       | ``A_DOUT``, and on release CFAR takes the    |          |                                          | Detections are compared with the     |
|       | AHB word.                                    |          |                                          | model.                               |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R3    | Each bridge half reset its own toggle. A     | high     | Each half has a ready flag cleared by    | ``resets``, with each reset alone in |
|       | core reset after the core half took a write, |          | the other domain's reset. While it is    | every cycle of a read and a write at |
|       | before the acknowledge, leaves the request   |          | low the half ends pending transfers with | both toggle parities, and an access  |
|       | toggle set, and the core later performs a    |          | ERROR and returns its toggle to 0, and   | in the first cycle after it.         |
|       | write that the master saw fail. A fabric     |          | the core half waits for the request at   |                                      |
|       | reset after an odd number of transfers makes |          | 0.                                       |                                      |
|       | the core act on a cleared request.           |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R4    | With ``hresetn`` released through an         | high     | The fabric releases ``hresetn``          | ``resets``, with a write and         |
|       | internal synchronizer, the first transfer    |          | synchronously and the slave uses it      | read-back in the first cycle after   |
|       | after the reset gets OKAY from a slave still |          | directly. Its recovery and removal are   | ``hresetn`` rises.                   |
|       | in reset and nothing is stored.              |          | timed.                                   |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R5    | BIST started during ingest and an update     | high     | BIST starts only from a quiet core, with | ``bist``, with BIST during traffic   |
|       | accesses the macros around the ``A_BIST_EN`` |          | every functional ``men`` low a cycle     | and the macro assertion at all eight |
|       | change, loses samples and leaves March data  |          | either side of ``bist_en``, and the core | macros. The next update follows 64   |
|       | in the background, history and map for the   |          | runs its post-reset path after BIST.     | new frames and is compared with the  |
|       | next update.                                 |          |                                          | model.                               |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R6    | After a core reset in mid-frame the rest of  | high     | Framing aligns on the first (3, 19)      | ``framing``, with a core reset at    |
|       | the frame was stored as a whole frame,       |          | after a reset or BIST. An 80-bit seen    | every sample position of a frame,    |
|       | mixing old SRAM contents into the first      |          | mask reports frame errors, marks the     | missing and repeated tags and bins   |
|       | update. A lost or repeated (3, 19) tag       |          | slot bad and flags every update whose    | above 19.                            |
|       | merged or split frames unseen.               |          | window holds it. The model follows the   |                                      |
|       |                                              |          | same rules.                              |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R7    | The die was sized on cell area before scan.  | high     | The outline is sized on the              | The floorplan check in CI, which     |
|       | On IHP scan replacement runs before the      |          | scan-replaced netlist with one stated    | reports utilization on the           |
|       | power grid, and 10,000 flops at 14.5 um2     |          | definition of utilization, about 2,280 x | scan-replaced netlist.               |
|       | more each give 56 to 58.5% instead of 54%.   |          | 1,630 um, and fixed at RTL freeze.       |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R8    | About 5,900 cells of the always-on units ran | high     | Every unit is clock-gated by its own     | The power-ratio script on the        |
|       | ungated during a hold. With flop clock power |          | activity, the hold acts through the unit | ``idle`` and ``workload`` runs of    |
|       | dominant the idle run came to about 26% of   |          | gates and ``A_MEN``, and 8% idle is      | the final netlist.                   |
|       | full load.                                   |          | planned.                                 |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R9    | A plain flop on every input kept the         | medium   | Outputs come from flops, inputs may feed | ``ahb``, with back-to-back transfers |
|       | AHB-Lite slave from answering in the first   |          | the next-state logic of their first      | and IDLE cycles, and                 |
|       | data-phase cycle and from taking IDLE        |          | registers, and no path runs from an      | ``backpressure`` with ``det_ready``  |
|       | without a wait state, and made the detection |          | input to an output.                      | toggled every cycle.                 |
|       | stream repeat or drop words.                 |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R10   | The FFT of range bin r+1 ends while the      | medium   | A double buffer of 3,584 flops in        | The first synthesis, which reports   |
|       | cells of range bin r still use their         |          | ``rsp_covariance``, counted in the unit  | the cell count of                    |
|       | x-vectors, so two sets of 1,792 bits are     |          | sizes and the die estimate.              | ``rsp_covariance``, and              |
|       | live. The sizes did not count them, and      |          |                                          | ``update_cycles`` from ``workload``. |
|       | running the FFT after the cells would take   |          |                                          |                                      |
|       | 84,000 cycles.                               |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R11   | A hold in mid-update lets a new frame        | medium   | Detections pushed after the overrun, and | ``overrun``, which checks the flag   |
|       | overwrite a later range bin after earlier    |          | the closing record, carry the flag. CFAR | on every later detection and on the  |
|       | detections have left, so flagging every      |          | runs after the last range bin is loaded, | closing record.                      |
|       | detection of that update is impossible.      |          | so all detections of one update carry    |                                      |
|       |                                              |          | the same flag.                           |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| R12   | A motion cell is rank one and an empty cabin | medium   | A pivot below 1 is clamped to 1 and      | ``zero_loading``, with zero loading  |
|       | gives a zero matrix, so with zero loading a  |          | counted, in the model and the RTL alike. | and an all-zero input compared with  |
|       | pivot is zero and no fixed-point rule made   |          |                                          | the model.                           |
|       | the result testable.                         |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

The review found these parts sound: history size and addressing, power-map
addressing, background read-modify-write spacing, the in-place FFT order, the
320-bit inverse width, the angle scan at two lanes (280 of 300 cycles), the
update-time budget, queue depth against the two-edge hold, pins per edge, the
keep-out clearance, SRAM input hold, the hold-tree and broadcast path times,
clock-tree depth, the scan chain count and static IR drop.

2 Review of the Fixes
=====================

A second review of the fixed plan found the cases below in the hold, bridge,
event, settings, BIST and scan rules. They were fixed in turn.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case  | Failing case                                 | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| 1     | With the capture registers outside the hold, | high     | Capture registers are processing         | ``freeze_map``, with a freeze at     |
|       | a read issued on the last running edge is    |          | registers and stop with the hold, and    | each cycle phase of a processing map |
|       | captured on the first held edge and          |          | ``dout`` keeps the last processing read. | read and AHB map reads in the hold,  |
|       | overwrites the word that the held pipeline   |          | For AHB map reads during a hold,         | and ``idle`` and ``backpressure``    |
|       | has not used yet.                            |          | ``rsp_map`` saves the processing word    | compared with the model.             |
|       |                                              |          | and restores it on release.              |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 2     | Each bridge flag, cleared asynchronously by  | high     | Two more flops of the receiving clock,   | ``resets``, with each reset at its   |
|       | the other domain's reset, fell into the      |          | not reset by the other domain, follow    | minimum length in every cycle of a   |
|       | logic it controls at an arbitrary point of   |          | each flag. Received toggles pass through | transfer, and both together from a   |
|       | the receiving clock period.                  |          | more flops than the flag, and the        | random start state.                  |
|       |                                              |          | address and data holding registers have  |                                      |
|       |                                              |          | no reset.                                |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 3     | An event issued on the last running edge     | high     | Events from processing units are         | ``idle``, in which a trigger during  |
|       | stays in its register through the hold and   |          | accepted only in cycles where the        | the freeze stays pending and later   |
|       | is counted every cycle by a running          |          | source's ``run`` is 1. The trigger is    | ones are counted, and                |
|       | receiver. A trigger raised while the         |          | kept pending in ingest, outside the      | ``backpressure`` with counters       |
|       | sequencer is held is lost.                   |          | hold, until the sequencer takes it.      | across holds compared with the       |
|       |                                              |          |                                          | model.                               |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 4     | A register write during an update changes    | medium   | Working copies of the processing         | ``settings``, with changes during an |
|       | the settings part way, so cells or CFAR of   |          | settings are taken at update start, and  | update that must apply to the next   |
|       | one update use a mix of old and new values.  |          | a write applies from the next update.    | one.                                 |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 5     | BIST entry emptied the queue and withdrew an | high     | The BIST abort overrides the hold, an    | ``bist``, with BIST early in an      |
|       | offered detection. With the hold raised it   |          | aborted closing record is pushed, BIST   | update; ``bist_counters``, with BIST |
|       | could not stop the held update, and BIST and |          | waits until the queue has drained, and   | during an update held by             |
|       | the hold waited on each other.               |          | an offered word stays until accepted.    | ``CTRL.FREEZE``;                     |
|       |                                              |          |                                          | ``bist_after_detections``, with BIST |
|       |                                              |          |                                          | during an update held by a full      |
|       |                                              |          |                                          | queue with ``det_ready`` low, after  |
|       |                                              |          |                                          | three of its detection words: they   |
|       |                                              |          |                                          | and then the aborted closing record  |
|       |                                              |          |                                          | must arrive, BIST waiting for them.  |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 6     | With the clock-gate test enables driven by   | medium   | The gate test enables are driven by      | The scan flush simulation through    |
|       | ``test_mode`` every gate is open in capture  |          | ``scan_en``, so the gates follow their   | every chain, and the fault list of   |
|       | too, so scan cannot detect a fault on a gate |          | functional enables in capture.           | the gate enables. The flow has no    |
|       | enable.                                      |          |                                          | fault simulator, so fault coverage   |
|       |                                              |          |                                          | is not measured.                     |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

3 Review of the Run 05 Records
==============================

The records of run 05 were compared with the sign-off figures and the
layout, and the four faults below were found. Each is fixed, and the table
names the run or check that shows it.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case  | Fault                                        | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| 7     | The README gave 34,074 cells from the sizing | medium   | The flow's netlist is counted by kind    | Run 07, ``scripts/cell_count.py``,   |
|       | synthesis, while sign-off counted 45,898 on  |          | and the difference explained (the flow's | which repeats the sizing synthesis   |
|       | the flow's netlist.                          |          | ABC script and hierarchy). The           | exactly.                             |
|       |                                              |          | specification gives the measured size.   |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 8     | The layout picture showed the SRAMs as       | low      | A picture names every macro, marks its   | ``make picture``                     |
|       | unnamed black boxes.                         |          | pin edge, the keep-out and the port      | (``scripts/macro_picture.py``).      |
|       |                                              |          | edges.                                   |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 9     | The X check ran on the netlist only, because | medium   | The coefficient table of ``rsp_lane`` is | ``make check-xstate`` on the RTL and |
|       | Icarus rejects the unpacked array parameter  |          | one packed vector, so the four-state     | the netlist, and CI with a register  |
|       | of ``rsp_lane``.                             |          | simulation runs on the RTL as well.      | that keeps X after reset.            |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 10    | The 0.2 ns SRAM hold uncertainty and the     | medium   | Both were checked on run 05's            | Run 08,                              |
|       | fitted layer capacitances of the flow rested |          | extraction. They still hold, the hold    | ``scripts/extraction_check.py``.     |
|       | on run 03's extraction.                      |          | uncertainty with no spare at the fast    |                                      |
|       |                                              |          | corner.                                  |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

4 Review of the Release 1.0 Records
===================================

The records of run 12 (release 1.0) were compared with the specification and
the layout. The two own checks that fail there gave the findings below.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case  | Fault                                        | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| 11    | The SRAM clock lead is set at the tree stage | medium   | The ECO stage measures the lead again on | ``make check-sram-lead`` on the      |
|       | on placement parasitics. Once routed, five   |          | the extraction at the slow corner and    | release layout (run 14), and the     |
|       | SRAMs led their first capture register by    |          | takes delay cells off the leaf of each   | ECO record, which lists the lead of  |
|       | less than the 0.40 ns floor (``power_map``   |          | SRAM that falls short of 0.5 ns          | every SRAM.                          |
|       | 0.117 ns), so the read margin of section 6   |          | (section 8).                             |                                      |
|       | was 0.28 ns smaller than planned.            |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 12    | Section 6 asks that every ``A_DOUT`` bit be  | medium   | Open. A register per bit in each         | The capture item of                  |
|       | captured by a flop within 30 um of its pin   |          | wrapper, loaded after every read and     | ``scripts/check_floorplan.py``,      |
|       | with no logic between, but the RTL gives     |          | read by the BIST compare and by          | which fails (pending row             |
|       | each bit two scan flops (the BIST collar's   |          | processing, does not keep the timing of  | ``capture``). A trial of the shared  |
|       | read register and the processing capture),   |          | ``rsp_fft``. Its history and workspace   | register failed ``freeze_map`` on    |
|       | and the power map four and the multiplexer   |          | reads are two running cycles apart and   | wrong detection words with either    |
|       | of section 5.3. By                           |          | each word is used four running cycles    | ``rsp_history`` or ``rsp_fft``       |
|       | ``scripts/capture_capacity.py``, at most     |          | after its read, so a hold or a history   | reading it, while ``workload``,      |
|       | 138 flops of 16.8 um fit within 30 um of     |          | stall puts the next word into the        | ``bist``, ``bist_counters`` and      |
|       | the 64 pins of a 512x64 SRAM outside its     |          | register before the last one is used. At | ``bist_fault`` passed.               |
|       | 20 um halo: two a bit (128) fill that band   |          | a hold ``rsp_map`` can have three CFAR   |                                      |
|       | and leave no way to the input pins on the    |          | words waiting, of which the register     |                                      |
|       | same edge (the placement hook of run 09      |          | keeps one. Each of ``rsp_history``,      |                                      |
|       | overflowed global routing), and the power    |          | ``rsp_fft`` and ``rsp_map`` would need   |                                      |
|       | map's four (256) and its multiplexer cannot  |          | its waiting words saved from the wrapper |                                      |
|       | meet the target at all.                      |          | register, and the change needs a review  |                                      |
|       |                                              |          | of its own.                              |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

A fourth attempt at case 12 (run 22) lets the BIST compare read the
processing capture register of each SRAM instead of a register of its own,
so that history, workspace and background have one flop per bit, and packs
those flops beside their pins by a placement hook. In a trial through
global routing, seven SRAMs came to 26.1 to 28.5 um with no overflow, and
the power map to 43.6 um with its three flops and a NAND gate per bit. The
change has not had its own review and is not in the RTL.

5 Review of the Control-Register Clock Gates
============================================

The clock gates that commit 527efac put in front of the always-on control
registers (specification section 8) were reviewed before the change went
into a layout. The reviewer had only the specification and the change. The
cases worked by hand were each hold edge at raise and release with an event,
a processing read, an AHB map read or a queue push on it, BIST entry under a
freeze and while processing runs, BIST exit and the result flops of the SRAM
wrappers, scan shift and capture, every reset, and the crossings. The RTL
before and after the change was then compared cycle by cycle in simulation:
each changed module with random inputs (nine runs of 200,000 cycles) and the
whole block at two lanes (three runs of about 330,000 cycles, one with
``test_mode`` at 1), with no mismatch. A bounded proof of ``rsp_map`` was
not counted, because its harness gave counterexamples in logic that is the
same in both versions. No serious or medium fault was found, and the two
minor findings are listed below.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case  | Fault                                        | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| 13    | ``port_gate`` opened only on                 | minor    | The gate opens on every flag of its      | ``tests/formal/gates.sh rsp_map``    |
|       | ``power_map_men``. With ``power_map_ren``    |          | group (commit 83db7fa).                  | proves the fixed module equal to the |
|       | and ``port_ahb_read`` set and                |          |                                          | ungated one from reset. The bench    |
|       | ``power_map_men`` clear, which no state      |          |                                          | test ``scan_state`` deposits the     |
|       | reached from reset gives but a scan load     |          |                                          | state and passes on main; with the   |
|       | can, the flags stayed set and                |          |                                          | ``rsp_map`` of 527efac it failed     |
|       | ``map_rd_done`` held at 1 from the next edge |          |                                          | (flags still set, ``map_rd_done``    |
|       | on, where the ungated flops cleared at once. |          |                                          | held for 15 edges). It reaches       |
|       |                                              |          |                                          | inside the design, so it builds only |
|       |                                              |          |                                          | with ``RSP_TB_SCAN_STATE`` defined.  |
|       |                                              |          |                                          | CI runs it with                      |
|       |                                              |          |                                          | ``tests/scan_state.sh``, and also on |
|       |                                              |          |                                          | the ``rsp_map`` of 527efac, where it |
|       |                                              |          |                                          | must fail. Sign-off does not run it. |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 14    | Several enables are new paths to a gate      | minor    | None needed in the RTL. The enables of   | ``signoff`` slack (clock-gating      |
|       | clock pin: ``det_ready`` into                |          | ``control_gate``, ``count_gate``,        | checks) and clocks on runs 15, 16.   |
|       | ``control_gate``, six events into            |          | ``port_gate`` and ``status_gate`` and    |                                      |
|       | ``count_gate``, ``processing_read`` and      |          | the arrival of ``det_valid`` are read in |                                      |
|       | ``ahb_issue`` into ``port_gate``, and the    |          | the layout's timing.                     |                                      |
|       | held ``hclk`` address and data into          |          |                                          |                                      |
|       | ``status_gate``. ``det_valid``, a port       |          |                                          |                                      |
|       | register, now lies behind ``control_gate``.  |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

6 Findings of the Counter Tests
===============================

The bench tests ``hold_counters``, ``reset_counters`` and
``bist_counters`` were written from the specification by an author other
than that of the RTL. They check every counter, STATUS, IRQ_STATUS and the
BIST result with events on each edge around a freeze being raised and
released, across BIST entry and exit, and across each reset. The first two
passed at once. The third failed on the RTL, both at 70a09db and at 0cf9bef
before the clock gates, with the fault of case 15.

The fix of case 15 (commit b279eeb) had one review of its own, given only
the specification and the change. The reviewer worked BIST entry with a
trigger pending under a freeze and without one, a trigger arriving in each
BIST state, an update active at BIST start, the freeze toggled on each edge
around BIST exit, scan shift and each reset, first by hand and then in a
harness of ``rsp_ingest``, ``rsp_fft``, ``rsp_hold`` and ``rsp_mbist``
under Icarus, with the RTL before and after the change. Scan and the resets
were worked by reading only. The fix matched the specification in every
case. The harness also showed that the old RTL took every trigger arriving
between the second STOP cycle and LEAVE at BIST exit, with or without a
freeze. Two faults that were already present before the change are listed
as cases 16 and 17. Both are minor, and each has a bench test that failed
on the RTL of the finding and passes since their fix.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case  | Fault                                        | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| 15    | A trigger that is pending when BIST starts   | medium   | ``rsp_ingest`` clears the pending        | ``bist_counters`` in the sign-off    |
|       | under a freeze survives BIST, and an update  |          | trigger while ``ingest_stop`` is set and | bench (``+test=bist,bist_counters``).|
|       | starts at BIST exit while the freeze is      |          | makes no trigger pending then (commit    | It failed on 70a09db (``STATUS``     |
|       | still set. The BIST entry sequence of the    |          | b279eeb).                                | reads 00000119, expected 00000019)   |
|       | specification clears a pending trigger, and  |          |                                          | and passes on b279eeb. Mutants and   |
|       | a trigger is taken only while processing     |          |                                          | coverage passed again.               |
|       | runs.                                        |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 16    | The sequencer can still take a trigger in    | minor    | ``rsp_fft`` sees a pending trigger only  | ``review_case16`` in the sign-off    |
|       | the first STOP cycle, because                |          | while ``ingest_stop`` is clear, and      | bench starts BIST on each edge from  |
|       | ``ingest_stop`` is registered and the take   |          | section 10.2 (step 1) says that from the | two before to two after the replica  |
|       | does not look at it. The update is numbered, |          | synchronized start of BIST the sequencer | edge of a freeze release, with       |
|       | aborted and counted in ``BIST_STATUS``, and  |          | takes no trigger (commit 8ea4a3b).       | samples draining. It failed on       |
|       | with samples draining it can set             |          |                                          | 9c2844c (update 0 taken and aborted) |
|       | ``STATUS.OVERRUN``.                          |          |                                          | and passes on 8ea4a3b.               |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| 17    | ``ingest_idle`` does not wait for the        | minor    | ``ingest_idle`` waits until no frame is  | ``review_case17`` and                |
|       | trigger tracker. A frame end held behind a   |          | queued behind a residue rebuild and the  | ``review_case17b`` in the sign-off   |
|       | residue rebuild can deliver its trigger      |          | trigger delay is empty, and              | bench. Both failed on 9c2844c        |
|       | after the abort, where it is dropped without |          | ``ingest_stop`` clears the pending       | (``TRIGGER_DROP_COUNT`` reads 0,     |
|       | a count, although the frame ended before     |          | trigger only once ingest is idle, so a   | expected 1) and pass on 8ea4a3b.     |
|       | BIST started. Under a freeze with a trigger  |          | trigger arriving in the drain is a       | ``review_case17b`` is the variant    |
|       | pending the count is lost too, because       |          | counted drop (commit 8ea4a3b).           | under a freeze with frame 63's       |
|       | ``ingest_stop`` clears the pending flag at   |          |                                          | trigger pending.                     |
|       | once.                                        |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

The review also found the specification silent on whether a trigger
arriving during BIST counts as a drop, and on the one running cycle that
the abort override leaves under a freeze after the restart edge, which is
harmless only because no trigger can be pending in it.

Writing the two tests settled the edge of case 16 more closely. Where BIST
starts on the edge at which the hold replicas take the release, the trigger
is pending when BIST starts, so section 10.2 (step 1) and section 7 of the
interface document, which clear it, decide, and section 5.4's first running
cycle comes after the clear. Sections 5.4 and 10.2 conflict only one edge
later, where the first running cycle and the start fall on the same edge.
``review_case16`` accepts either outcome on that edge and expects the take
two edges later. The test's edge count rests on the bus bridge and
``bist_start`` synchronizer latencies of the current RTL, which the
specification does not give, so a change there makes its last sweep point
fail.

7 Findings of the Hold Edge Test
================================

The bench test ``hold_sram_reads`` was written from sections 5.1 and 5.3
of the specification by an author other than that of the RTL. It raises
``CTRL.FREEZE`` at eight points of the first workload update (history
reads, butterfly stages and map writes), reads the power map over AHB
during each hold, and counts processing accesses of every SRAM macro. By
section 5.1 the macro must see none from the edge after the last running
edge until the release. It also compares detections, map and registers with
the model's reference. It reads the ``CTRL.FREEZE`` flop inside the design,
so it builds only with ``RSP_TB_HOLD_EDGES`` and runs in
``tests/review_cases.sh``, outside the sign-off bench.

+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+
| Case  | Fault                                        | Severity | Fix                                      | Covered by                           |
+=======+==============================================+==========+==========================================+======================================+
| 20    | Each hold gives one more processing access   | medium   | The history read grant, the map writes   | ``hold_sram_reads``                  |
|       | on the first held edge (edge 2), for example |          | and the CFAR reads skip the last running | (``tests/review_cases.sh``). It      |
|       | a ``history0`` read at address 112. The port |          | edge, and the workspace ``men`` is the   | failed on bd205a5 with ``1           |
|       | registers take the request of the last       |          | port enable ANDed with ``run``, so no    | processing SRAM accesses on edge 2`` |
|       | running edge at edge 1, so the macro acts at |          | macro takes a processing access from     | in every hold and passes with the    |
|       | edge 2 and the enable falls there, against   |          | edge 2 until the release.                | fix. Detections, map and registers   |
|       | section 5.1. Results stay right, because     |          |                                          | match the reference, and the         |
|       | reads of one SRAM never fall on consecutive  |          |                                          | sign-off bench, mutants and coverage |
|       | edges and ``dout`` keeps the word through    |          |                                          | passed again.                        |
|       | the hold (found by reading).                 |          |                                          |                                      |
+-------+----------------------------------------------+----------+------------------------------------------+--------------------------------------+

8 Review of the Hold and BIST Entry Fixes
=========================================

The RTL change from bd205a5 to 7228d3b (overrun event, BIST entry of cases
16 and 17, first held edge of case 20) had one review of its own, given
only the specification and the change. The reviewer worked the cases edge
by edge and ran two Icarus harnesses of the changed units against a plain
SRAM model. One ran ``rsp_hold``, ``rsp_map``, ``rsp_cfar`` and
``rsp_det_queue`` through a full CFAR pass under random holds, holds that
change every cycle, queue back-pressure and random AHB map reads. The other
ran ``rsp_hold``, ``rsp_history`` and ``rsp_fft`` through one update under
random holds with ingest writes that conflict with the reads. The detection
stream and the x-vectors matched the run without holds in every seed, and
no macro took a processing access on a held edge. Copies with each part of
the fix undone failed both harnesses. The overrun and BIST entry parts were
worked by reading only.

No fault was found. Three observations are recorded below.

* History reads, CFAR reads and map writes wait while the hold request
  changes every cycle. Only queue back-pressure can do that, and it ends
  once CFAR stops pushing, so it costs throughput only.
* A trigger can still be taken in the one cycle in which the BIST start
  edge is seen, because ``ingest_stop`` rises at the following edge, the
  same edge as ``STATUS.BIST_BUSY``. This lies at the boundary of section
  10.2 and was not run in a harness.
* The workspace ``men`` is no longer a flop output. Section 6 of the
  specification now names it as the one SRAM input behind a gate, and
  sign-off timed its path.

The mutant run of the sign-off bench at 3a923d0 left two survivors. Mutant
102 loads the read tracking of ``rsp_history`` wrongly on an abort and on
held edges, which shows only when a hold with an odd number of held edges
starts two edges after the first or the last two history reads of an FFT
load. The bench run ``freeze_loads`` aims holds at those edges and catches
it. Mutant 14 makes the bank-2 compare of the history read port ignore bit
2 of the bank number, so bank 2 would also answer bank 6 (range bins 24 to
27), which no reachable range bin selects. It survives, and no test of the
ports can catch it.
