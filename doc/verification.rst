Verification
============

The design is checked against the bit-exact reference model (``model/occ_model.py``), which was written from the specification before
the RTL. The model writes the stimulus and the expected labels of each case into ``tests/cases/`` with ``model/gen_cases.py``, and the
self-checking testbench (``tb/occ_tb.sv``) plays them through the RTL and compares every label in order. The testbench was written from
the interface document and the specification, apart from the RTL.

Model
-----

``python3 model/occ_model.py --self-test`` checks the model against a second computation of its own: the multiplier bit by bit over all
65,536 operand pairs (error -1.73 to +1.41, mean -0.02), the trellis against every path of 576 short rows, the beat and packet formats,
and every case at survivor widths 12, 14 and 16, which must give identical labels (W = 10 changes the ``extreme`` labels, which shows
that the modulo compare acts). ``python3 model/gen_cases.py --check`` regenerates the cases in a temporary folder and fails if the
committed files differ.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Rows
     - Content
   * - ``workload``
     - 8
     - a moving scene at reset values with covered and uncovered bands, no configuration beats
   * - ``config``
     - 9
     - configuration beats between blocks, between a block's two beats and on both sides of each row's first data beat, unknown
       addresses and repeated writes; the last three rows start straight after the previous row's last beat, after late writes
   * - ``extreme``
     - 5
     - saturated costs, zero weights and CLAMP 0, identical candidates (ties), the widest survivor spread, extreme vectors
   * - ``random``
     - 12
     - uniformly random vectors, errors, hits and register settings; forces each carry of every ACS comparator both ways in the model
   * - ``rows3``, ``rows12``
     - 3, 12
     - plain streams for the reset and latency runs
   * - ``booth``
     - 
     - all 65,536 products of the multiplier

Testbench runs
--------------

Every run checks each label against the case, that ``in_ready`` and ``lbl_valid`` stay low in reset, that an offered label never
changes before it is taken, and that ``lbl_data`` reads zero after a vector reset until the first label. A watchdog fails a run that
makes no progress for 60 us.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - 8 rows at full rate; prints ``cycles_per_100_blocks`` and the busy and idle windows for power; first-label latency of every row
   * - ``test=stalls +seed=1``, ``+seed=2``
     - workload then config with random ``in_valid`` gaps and random ``lbl_ready``
   * - ``test=config``
     - the configuration cut-off at full rate
   * - ``test=backpressure``
     - output stalls of 13 us that begin with 16, 17 and 18 labels of a row left, with ``in_valid`` held high; the input must stop
       exactly at the bank rule
   * - ``test=extreme``
     - the extreme case, then the random case
   * - ``test=core_reset``
     - 60 ns core resets in mid-row, with a label held (it stays, unchanged, and is delivered once), during a first label's crossing
       and between a block's two beats, each followed by a beat in the first cycle of ``in_ready``
   * - ``test=vector_reset``
     - vector resets ending 0 to 12 cycles after a row's last beat, and during delivery; afterwards only whole rows, in order
   * - ``test=resets``
     - resets from a random start state, each alone and both together, swept 16 times over a label's crossing
   * - ``test=latency``
     - first-label latency on the rows after an idle gap that followed a full FIFO
   * - ``test=scan_mode``
     - reset bypass in test mode (``in_ready`` rises at the first edge after ``rst_n``), then rows with resets, labels checked
   * - ``occ_booth_tb``
     - the multiplier against all 65,536 products

The RTL carries assertions for the first-label latency (FIFO write at most 11 edges after the row's last beat whenever the previous row
has left the traceback and the FIFO has room), the two-cycle survivor loop, block spacing, and same-word access on every SRAM port pair.
The assertions assume that a reset has been applied: from a random power-up state without a reset, the survivor-loop assertion in
``occ_acs`` can fire before the first reset.

Mutants and coverage
--------------------

signoff's mutant check draws 30 mutants over all modules and 20 in control logic. The latest run catches 96.7% and 95.0%. The
survivors and their reasons:

- A single carry bit of one first-level comparator of state 0 (``occ_min3``), which acts only when two path costs differ by exactly
  one with a particular residue. Built into a copy of the model, it changes no label of any case. It is a real but narrow fault that
  the cases do not reach.
- The transition stage's ``busy`` flag stuck at 1 keeps the forward clock gate open. It changes power, not any output, so no port
  check can see it.

A mutant that reloads the transition stage's W_SMOOTH copy at every block was applied by hand and also survives. With the present
decoder timing the row set is copied one edge after the transition stage has loaded its copy for a row's last block, so that mutant
changes no output. The config case keeps back-to-back row boundaries after late writes so that a timing change would show.

Coverage over all runs is 100% of lines and 99.0% of branches.
