=====================================
eco1 bench checks and injected faults
=====================================

The patch of eco1 extends three runs of the chip testbench for BIST_INJECT
and REVISION. Each new check was run on the patched RTL, where every run
passed, and on copies of the patched RTL with one fault each. This record
lists the checks, the faults and, for each fault, the first new check that
failed.

1. New checks
=============

The checks added to the patched testbench are listed in the table below.
Every one counts in ``checks`` and in ``required_checks``.

=============  ==============================================================
Run            Checks
=============  ==============================================================
registers      REVISION reads 0x0001 after ``rst_n``, after a write of 0xFFFF
               and after a write of 0x0000; the unlisted-address reads now
               cover 0x11 to 0x7F
bist           an injected run (CONTROL = 0x000C) ends with BIST_DONE,
               BIST_FAIL 0x01FF and BIST_PASS low, and the plain run after it
               passes; a run that waits for the twiddle table after a core
               flush keeps its choice across later writes with bit 3 clear
               (IRQ_ENABLE = 0x0010, CONTROL = 0x0000) and with bit 3 set
               (CONTROL = 0x0008, IRQ_ENABLE = 0x003F); a second BIST_START
               with the other choice, written while the first run waits or
               runs, changes neither the outcome nor the run
resets         an injected run leaves 0x01FF and BIST_DONE; a second injected
               run is cut by ``rst_n`` after 1,000 cycles; BIST_FAIL, STATUS
               and EVENTS then read 0, and a plain run passes
=============  ==============================================================

After every run the bench checks the interrupt, EVENTS (exactly BIST_DONE),
BIST_FAIL, the return of TW_READY, STATUS (exactly TW_READY, with BIST_PASS
for a plain run), and ``irq`` low once the event is cleared. The bist run
now lasts about 3.0 ms of simulated time, so its watchdog was raised from
3,000 to 4,500 us.

2. Faults
=========

Each fault was a one-place edit of a copy of ``build/pallene-eco1/src``,
run with ``signoff run ... -j 4 --only design,bench`` through a design file
that pointed at the copy. The faults are listed in the table below, with
the runs that failed.

=============================  ============================================  ==============  ==========================================================================================================================================
Fault                          Edit                                          Failed runs     First failing new check
=============================  ============================================  ==============  ==========================================================================================================================================
inject at every CONTROL write  flop loaded on any CONTROL write              bist            REG: BIST_FAIL after an injected BIST followed by writes with bit 3 clear: address 0f reads 0000, expected 01ff
inject at run start            flop loaded when BIST_WAIT moves to BIST_RUN  bist            REG: BIST_FAIL after an injected BIST followed by writes with bit 3 clear: address 0f reads 0000, expected 01ff
inject at an ignored start     flop loaded on every BIST_START               bist            REG: BIST_FAIL after a plain BIST_START while an injected BIST waits: address 0f reads 0000, expected 01ff
inject never replaced          a plain start does not clear the flop         bist            REG: BIST_FAIL after a plain BIST after an injected one: address 0f reads 01ff, expected 0000
compare not inverted           ``expect_bit`` ignores ``inject``             bist, resets    REG: BIST_FAIL after an injected BIST: address 0f reads 0000, expected 01ff
twiddle compare not inverted   TW compared with the plain background         bist, resets    REG: BIST_FAIL after an injected BIST: address 0f reads 01fb, expected 01ff
BIST_FAIL bit 8 lost           BIST_FAIL reads only bits 7:0                 bist, resets    REG: BIST_FAIL after an injected BIST: address 0f reads 00ff, expected 01ff
BIST_PASS ignores fail bits    BIST_PASS set at every BIST_DONE              bist            REG: STATUS after an injected BIST: address 02 reads 0041, expected 0001
BIST_DONE lost when injected   event gated by the inject flop                bist, resets    IRQ: BIST_DONE of an injected BIST not seen within 20000 cycles
BIST_DONE held by fail bits    event raised while any fail bit is set        bist, resets    STATUS: TW_READY after an injected BIST not seen within 8200 cycles (STATUS 00e0)
release skipped when injected  BIST_RUN left only by a plain run             bist, resets    STATUS: TW_READY after an injected BIST not seen within 8200 cycles (STATUS 0080)
injected run never starts      ``bist_go`` gated by the inject flop          bist, resets    IRQ: BIST_DONE of an injected BIST not seen within 20000 cycles
start accepted while running   BIST_START accepted in BIST_RUN               bist            REG: BIST_FAIL after a plain BIST_START while an injected BIST runs: address 0f reads 0000, expected 01ff
twiddle wait skipped           BIST_WAIT left at once                        bist            STATUS: an injected BIST followed by writes with bit 3 clear: run still waiting for the twiddle table: 00e0, expected 0080 under mask 00a1
fail bits not reset            ``fail`` kept through ``rst_n``               resets          REG: BIST_FAIL after rst_n during an injected BIST: address 0f reads 01ff, expected 0000
BIST phase not reset           ``phase`` kept through ``rst_n``              replay, resets  REG: STATUS in the first frame after rst_n during an injected BIST: address 02 reads 0020, expected 0000
BIST_DONE event not reset      EVENTS bit 4 kept through ``rst_n``           replay, resets  REG: EVENTS after rst_n during an injected BIST: address 03 reads 0010, expected 0000
TW_READY stuck low             table never reported ready                    all 12          STATUS: TW_READY before an injected BIST not seen within 8200 cycles (STATUS 0042)
REVISION reads 0               REVISION constant 0x0000                      registers       REG: REVISION after rst_n: address 10 reads 0000, expected 0001
REVISION reads ID              0x10 decoded as ID                            registers       REG: REVISION after rst_n: address 10 reads 50ce, expected 0001
REVISION at 0x30, 0x50, 0x70   address bits 6:5 not decoded                  registers       REG: unlisted address: address 30 reads 0001, expected 0000
REVISION writable              a register with reset value 0x0001            registers       REG: REVISION after a write of FFFF: address 10 reads ffff, expected 0001
inject flop not reset          ``rst_n`` removed from the flop               none            every run passed
=============================  ============================================  ==============  ==========================================================================================================================================

Where a fault also failed a run that eco1 did not change (replay, and every
run for TW_READY stuck low), that run failed on its existing checks.

3. What the bench cannot see
============================

Removing ``rst_n`` from the inject flop changed no check. Every BIST run
starts from an accepted BIST_START, which loads the flop from that write, so
the flop's reset value never reaches BIST_FAIL or STATUS at the pins. The
check of a plain run after ``rst_n`` during an injected one therefore could
not fail on this fault, and its four checks (BIST_DONE, EVENTS, BIST_FAIL
and ``irq``) were not seen to fail on any fault. The same checks, in the
same task, failed after the other BIST runs in the table above.

The ``run still busy`` check failed only when the first run did not run or
did not end. It does not tell a restarted run from a continued one, so the
outcome checks after it cover that case (start accepted while running).

Gate-level runs, coverage and mutants of the faulty copies were not run.
