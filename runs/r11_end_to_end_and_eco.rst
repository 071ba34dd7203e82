r11 to r15: make signoff end to end, and what the ECO stage may do
==================================================================

Run r10 left the ECO stage unfinished, so ``make signoff`` had not run as one command. These runs
ran it, found why the ECO's figures disagreed with sign-off, tried three repairs in the ECO and
kept the one that does no harm. No flow setting before the ECO changed, so the layout through
detailed routing is run r10's: the clock tree database and the routed database of run r11 have
the same SHA-1 as run r10's (526266c8b110 and 5a02e49c549c), at the pinned eight threads.

r11: make signoff from an empty build (commit befae53)
-------------------------------------------------------

``make signoff JOBS=8`` in a fresh checkout with an empty ``build/`` ran synthesis, floorplan,
placement, the clock tree, global and detailed routing, the ECO stage, the final reports and GDS,
then ``signoff run signoff/vd_slice.toml`` and the project's own checks, and ended with
``SIGNOFF RUN DONE: every miss is listed in signoff/pending``. It took 1 h 52 min: 53 min to the
routed database (detailed routing 34 min), 44 min in the ECO stage, 2 min to the GDS and 13 min of
checks.

The ECO's first figures did not match sign-off's. With two corners defined, the parasitics that
``extract_parasitics`` leaves in the session gave a worst setup slack of +2.18 ns and a worst hold
slack of -0.384 ns on run r10's routed database; written to a SPEF file and read back, as the
flow's final report does, the same wires gave -0.606 ns of setup at the slow corner and +0.006 ns
of hold at the fast one, and sign-off read -0.82 and +0.023 ns. So the hold that run r10's ECO set
out to repair was not there, and the setup miss on the sample delay's read word was not seen. The
ECO now reads its extraction back through a SPEF file.

Seen through the SPEF, the read word's first net is the problem: the sample delay is flipped, so
its read pins face the south channel, which has no rows, and each bit climbs to the output
registers in the spine over the address channel. ``dout1[9]`` carried 420 fF against the view's
limit of 27.56 fF, and the SRAM took 2.9 ns of its half cycle to drive it. The ECO of commit
befae53 therefore buffered every SRAM read pin whose net exceeded 20 fF (70 of 200), ran
``repair_design`` for the 0.5 ns slew limit and repaired setup to a margin of 0.25 ns, then routed
every signal net again:

.. list-table::
   :header-rows: 1

   * - ECO step (its own SPEF or estimates)
     - setup, slow
     - hold, fast
     - slew / capacitance violations
   * - before
     - -0.606 ns
     - +0.006 ns
     - 263 / 36
   * - after the read-pin buffers and repair_design
     - -0.283 ns
     - +0.006 ns
     - 84 / 34
   * - after repair_timing
     - -0.015 ns
     - +0.006 ns
     - 84 / 34
   * - after detailed routing (16 iterations, 327 markers), extracted
     - -4.450 ns
     - +0.010 ns
     - 199 / 31

The repairs did harm once the wires were real. The read-pin buffers found no row near the sample
delay's pins and were legalised far from them, so ``dout1[3]`` then drove 656 fF; and
``repair_design``, which had no estimate for the new nets' wires, put buf_1 cells on long nets
(``u_output/wire8212`` took 3.2 ns). Sign-off on run r11: SIGNOFF OPEN with 22 checks passed,
setup -5.216 ns at ss_100C_1v60 (9 endpoints), hold +0.025 ns, 1,072 router markers, 816 DRC
markers, 237 nets over the antenna ratio, 133 wires on the SRAMs' inner met1 and 280 pins over the
slew limit. Scan shift, the four-state reset check, the floorplan check and the cell lists passed;
the clock skew script reported the trees apart, as listed.

r12: antenna repair after the ECO's detailed routing (commit f773a60, stopped)
------------------------------------------------------------------------------

Since the ECO routes every net again anyway, it repaired antennas after its detailed route with
every placed cell locked, so that only the diodes would move. A trial on run r10's database
stopped after the ECO's first detailed route: the repair's reroute marked its guides congested
and the next detailed route refused them (DRT-0352), which ``repair_antennas -allow_congestion``
avoids. In run r12 the repair found
237 nets, inserted 562 diodes, and the next detailed route stood at 3,189 violations after 30% of
its first iteration, against 327 before the diodes: another full detailed route for each round.
The run was stopped there.

r13: hold only, database kept (commit bbc8954)
----------------------------------------------

The ECO now repairs hold only, which its delay-cell step was seen to do (run r10: -0.384 to +0.050
ns on the in-session extraction), and keeps the routed database when hold is met, as it is here.
Sign-off on run r13 gave run r10's timing (-0.813 ns setup, +0.028 ns hold) but 701 met3
minimum-area markers that run r10 did not have: the kept database had been written from the
session after extraction, which left the wires without the patches that detailed routing adds
for the minimum area rule (2,515 RECT patches in run r10's final DEF, 168 in run r13's).

r15: the routed database copied (commit 559c628)
------------------------------------------------

The ECO now copies the routed file when it keeps it, and writes a repaired database ahead of its
closing extraction. ``make signoff`` in run r11's build folder reran only the stages whose inputs
changed (the ECO, the final reports, GDS and the checks).

``make signoff`` then ended with ``SIGNOFF RUN DONE`` and sign-off gave run r10's figures, from
the same routed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (ECO of commit befae53)
     - r15 (routed database kept)
   * - worst setup slack, func, ss_100C_1v60
     - -5.216 ns, 9 endpoints
     - -0.823 ns, 6 endpoints (the sample delay's read word)
   * - worst hold slack
     - +0.025 ns
     - +0.023 ns, met at every corner
   * - router markers in the final database
     - 1,072
     - 225
   * - DRC markers in the GDS
     - 816 (738 of them met3 minimum area)
     - 45 in 4 rule groups (m1.2 16, m2.2 14, m3.2 13, m4.2 2)
   * - LVS
     - 133 wires on the SRAMs' inner met1, 2 shorts
     - 40 wires on the SRAMs' inner met1, one short that joins VDD, VSS and signal nets
   * - nets over the antenna ratio
     - 237
     - 253
   * - pins over the slew limit, ss_100C_1v60
     - 280
     - 322
   * - placed cells
     - 26,397, 282,139 um2
     - 26,298, 280,343 um2
   * - power at the workload, typical corner
     - 76.5 mW
     - 76.2 mW

Run r10's record gave its LVS result as 21 shorts; those are the router's shorts, which the LVS
check reports as the one short that they make of VDD, VSS and the signal nets between them.

The project's own checks on run r15's final database: the scan shift simulation flushed all six
chains, the four-state reset check passed, the floorplan check passed with the west region's
density listed as open, and the cell list found no removed cell in the final netlist or the GDS.
The clock skew script failed as in run r10 (core_clk 421 ps after reg_clk by the registers'
means, the east output registers 316 ps after the core_clk mean, against 150 ps).

``signoff run signoff/vd_slice.toml --record`` on run r15 wrote ``runs/signoff.csv``, the
baseline that the record check holds later runs to; ``make views`` wrote the hand-off views from
run r15's final database. With the baseline and the updated pending list committed (commit a2554eb), ``make
signoff`` reran only the checks and ended with SIGNOFF OPEN, 23 checks passed, the record among
them.

r14: the sample delay unflipped (trial, stopped at global routing)
------------------------------------------------------------------

With the sample delay in R0, its read pins face the spine and its write port the south channel.
Detailed placement first stopped on a wire buffer and then on a survivor bank's tie cell that
had no row within the legalisation limit (DPL-0036), and with the limit raised, global routing
ended with 8,579 tracks of overflow against 231, 2,102,926 um of wire against 1,630,049, and
221,158 tracks of demand against 171,005. The trial was stopped there and its changes dropped.
The cause of the extra demand was not analysed: the write port's nets and the tie-offs then cross
into the south channel, and the global placement also changed.

Decided
-------

- The ECO stage repairs hold and keeps a routed database that meets hold. It leaves setup and
  the electrical limits alone, since its rerouting is a full detailed route and the repairs it
  made for them were worse than the misses (run r11).
- The sample delay's read word can only be mended in the floorplan: its pins face a channel
  without rows, so no buffer can stand near them and every bit runs over 500 um before its first
  gate. Unflipping the sample delay (run r14) was worse; rows with their own supply under the
  sample delay, or a column order that puts its read pins next to the output registers, remain
  to be tried.
- Antenna repair after detailed routing costs a full detailed route per round here, with or
  without the cells locked; it stays out of the flow.
