Reference model and bench cases
===============================

The reference model computes every east output of ``vd_slice``, edge by edge, from the west pins
and the parameter store alone. It follows :doc:`specification` exactly: the acceptance and load
rules, the pattern and branch metrics for ``ERR_BITS`` 5 to 7, the add-compare-select with 12-bit
wrapping metrics, the block traceback schedule, the sample delay and the output mask. It also gives
the EVENTS and STATUS values that the register port shows at the end of a run. The testbench
compares the RTL with the model through case files, so you only need the model to make or check
cases. It runs on Python 3.11 with the standard library.

The model covers runs in which nothing is written to the parameter store and no reload is
requested after the core reset, so the post-reset load is the only reload. A CONTROL write of
bm_shift must come at least 60 steps before the next dataset is accepted.

Running the model
-----------------

Run the commands below from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``python3 model/test_model.py``
     - runs the model's self-test and ends with a line such as ``18 passed, 0 failed``
   * - ``python3 model/gen_cases.py``
     - writes every case into ``tests/cases/`` with seed 1 and ``ERR_BITS`` 5
   * - ``python3 model/gen_cases.py --only gaps extremes``
     - writes the named cases only
   * - ``python3 model/gen_cases.py --err-bits 5 --out build/cases_e5``
     - writes cases for another ``ERR_BITS``, which need a folder of their own
   * - ``python3 model/vd_model.py tests/cases/*/``
     - checks case folders against the model and lists the first differing edges

The committed cases are made with seed 1 at ``ERR_BITS`` 5, the width of the delivered block. The
generator is deterministic, so you get the same files again with the same seed. It prints, for every
case, the number of steps, datasets, loads and control entries, the final EVENTS and STATUS, and how
often each clip and saturation was hit.

Self-test
---------

The self-test checks the model against hand-worked values and against second, simpler
implementations of the same rules.

.. list-table::
   :header-rows: 1

   * - Test
     - What it shows
   * - ``arithmetic_by_hand``, ``packing_round_trip``
     - clip limits for each ``ERR_BITS``, metric and branch saturation, the pattern index of each branch, and the bit layouts of pins, store words and outputs
   * - ``modulo_compare_and_tie``
     - the wrapped compare, the least metric across the wrap and the tie to the lower d
   * - ``wrapped_acs_matches_unbounded``
     - 40,000 steps of random and extreme branch metrics give the same decisions with 12-bit wrapping metrics as with unbounded integers, and candidates stay within 1533 of each other
   * - ``noiseless_decisions_equal_transmitted_bits``
     - on a noiseless channel through four sets, gaps of 1, 2, 18 and more steps and all four bm_shift values, every decision of a live step equals the transmitted bits 202 cycles earlier, for ``ERR_BITS`` 5, 6 and 7
   * - ``memory_schedule_matches_model``
     - a word-by-word simulation of the survivor banks, the reversal buffer and the sample delay memory, with their write and read edges, gives the model's outputs, never reads a word before it is written or after it is overwritten, and never reads and writes one bank at one edge
   * - ``earliest_acceptance_after_reset``, ``dataset_at_release_dropped_without_flag``, ``shortest_gaps``, ``set_change_inside_a_dataset``
     - the shortest gaps with and without a load, the earliest dataset after a core reset, and a dataset running at the release
   * - ``valid_gap_and_output_timing``, ``bm_shift_sampled_at_acceptance``
     - the 202-cycle latency, the output mask, ``out_valid`` and ``out_gate`` around a low in_valid, and when bm_shift is taken
   * - ``acceptance_follows_gap_rule``
     - every gate rise in the committed cases is accepted or dropped as the shortest-gap rule of the specification predicts
   * - ``committed_cases_agree_with_model``, ``committed_cases_regenerate_identically``
     - the files in ``tests/cases/`` agree with the model and with a fresh run of the generator

Three tests feed a wrong input to the checks above (a flipped decision, a traceback one edge early,
a changed output word) and pass only if the check reports it.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of plain hex files, one value per line, which
``$readmemh`` reads directly.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Each line
   * - ``meta.hex``
     - 4
     - 8 hex digits: the number of steps N, the number of control entries C, the expected EVENTS value (bit 0 valid_gap, bit 1 dropped), the expected STATUS[5:0] ({load_active, tables_valid, loaded_set})
   * - ``store.hex``
     - 256
     - parameter store word at address set x 16 + pattern, 8 hex digits
   * - ``stim.hex``
     - N
     - pins of step k, 6 hex digits: {2'b00, in_set, in_gate, in_valid, in_sample1, in_sample0}
   * - ``expect.hex``
     - N
     - east outputs after core edge e, 5 hex digits: {out_gate, out_valid, out_decision, out_sample1, out_sample0}
   * - ``control.hex``
     - C, at least 1
     - {step[23:0], value[7:0]}, 8 hex digits: a CONTROL write of bm_shift = value[1:0] that starts at step ``step``;
       in the copy that ``eco/eco1.patch`` makes for release 1.3, an entry with value bit 7 set is a
       force entry instead (below)

Force entries of release 1.3. The patched copy of the model, the bench and the case generator
(``make eco1-src``) reads a ``control.hex`` entry whose value has bit 7 set as CONTROL byte 2 as the
set register sees it from the entry's step on: force_set in value bits 3:0 and set_force in bit 4.
Such an entry leaves bm_shift as it is. With bit 6 set as well, the entry is made by a register
reset inside a dataset (force_set and set_force return to 0), and the generator checks that the
outputs are the same anywhere in the reset's window, so that its exact step does not matter. The
bench writes a timed force entry as a byte-2 write alone, performed at the reg_clk edge before that
step's core edge, and fails if the write lands elsewhere; the timed entries of one case therefore
share the parity of their steps. Only the copy's cases ``force_load``, ``force_reset`` and
``force_late`` hold force entries; release 1.2's files and cases have none.

The bench runs a case as follows. It holds both resets, releases the register reset, writes the 256
store words and the first control entry, and then releases the core reset so that edge 0 comes two
core edges after the edge that first samples core_rst_n high. It drives stim[k] stable around core
edge k and compares the east outputs with expect[e] after every edge, including the first 202 edges,
which expect 0. It starts the other CONTROL writes at their steps. After the last step it keeps
stim[N-1] on the pins, reads EVENTS and STATUS and compares them with ``meta.hex``.

The generator keeps every gate rise at least 64 steps after a CONTROL write, so the bus latency of
the write does not matter, and the first entry, which is written before the release, applies from
step 0. Every case ends with at least 224 steps with the gate low and no load active or wanted, so
EVENTS and STATUS no longer change when the bench reads them. Store words carry random values in
their unused bits 31:22 and in the sets that a case does not use.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - What it covers
   * - ``workload``
     - 12,928
     - An EPR4 channel (h = 1, 1, -1, -1 on bits of +-1, scaled to levels of 0, +-30 and +-60 at ``ERR_BITS`` 5, which is twice that at 6 and four times at 7, as the equalizer's gain would set them) with Gaussian noise whose deviation grows with the transitions in the pattern. Weights and offsets follow the noise of each pattern. One dataset of 12,000 steps, a gap of 40 steps and a dataset of 600 steps. A CONTROL write in the first dataset changes bm_shift from 1 to 2 for the second. The bench measures throughput and latency on it.
   * - ``gaps``
     - 1,397
     - The earliest dataset after the post-reset load (step 18), gaps of 1 cycle without a load, gaps of exactly 18 cycles with a new set, gaps of 17 cycles and of 1 cycle that need a load (dropped), sets presented 4 cycles after the gate fall, datasets of 1 and 3 steps, and five sets with different tables.
   * - ``extremes``
     - 1,574
     - Samples and targets at -128 and 127, weights 0 and 63, offsets 0 and 255, so that the error clip, the pattern metric at 1023 and the branch metric at 511 are all reached. Six datasets take bm_shift 0, 1, 2, 3, 0 and 3 from CONTROL writes in the gaps.
   * - ``valid_gap``
     - 770
     - in_valid low inside accepted datasets: at the first and last step, alone, twice in a row and for ten steps. EVENTS.valid_gap is set, and ``out_valid`` is low while ``out_gate`` stays high.
   * - ``gate_at_release``
     - 693
     - The gate is high at step 0 for 150 steps. That dataset is dropped without EVENTS.dropped, and a dataset 18 cycles after the gate fall is accepted.
   * - ``random_1`` to ``random_4``
     - about 2,450 each
     - Random tables in three to six sets, random in_set sequences, gaps of 1, 2, 16 to 20, 25, 40, 70 and 90 cycles, datasets of 1 to 250 steps, set changes inside datasets and CONTROL writes in long gaps. Cases 2 and 4 also drop in_valid in about one step in a hundred.

At ``ERR_BITS`` 5 the workload's noise deviation is 6.25 for patterns without a transition,
rising to 10 for three transitions, so that the error clip of 15 stays near 2.5 deviations. With
seed 1 the decisions of the first dataset differ from the transmitted bits in 280 of 24,000 bits
(1.17e-2). A slicer that takes the nearest noiseless level for each sample is wrong in 1,580 of
24,000 samples (6.6e-2). The same channel scaled for ``ERR_BITS`` 6 gives 1.03e-2.
