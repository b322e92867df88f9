============
ECO Revision
============

.. sectnum::

RTL and tests
=============

The revision after netlist freeze picks a woken ready slot ahead of the
round-robin order, unless the pick of the cycle before was such a priority
pick (``doc/plan.rst``, section "Issue select"). The frozen RTL, its
constraints and its layouts stay as they are. The change is kept as a patch
and applied to a copy of the RTL.

Patch
-----

``eco/issue_select.patch`` is a unified diff against
``rtl/engine/ppe_issue_select.sv``. ``make eco-rtl`` copies ``rtl/`` into
``build/eco/rtl`` and applies every patch in ``eco/`` there, with no fuzz.
A patch that does not apply exactly stops the build. This was seen once on a
copy of the patch with one context line changed (``Hunk #2 FAILED at 110``,
make exit 2).

The patch adds one flip-flop and two signals. Every register of the base
keeps its name, and ``pick_valid`` is still ``|ready``.

.. table:: Signals added to the issue select

   ================= ====== =====================================================================
   Signal            Kind   Function
   ================= ====== =====================================================================
   ``priority_last`` flop   the pick of the cycle before was a priority pick; reset to 0 with
                            ``occupied``, ``inflight``, ``waiting`` and ``last``
   ``priority_pick`` wire   ``|(ready & woken) & ~priority_last``
   ``candidates``    wire   ``priority_pick ? (ready & woken) : ready``, which replaces
                            ``ready`` in both halves of the existing search from ``last+1``
   ================= ====== =====================================================================

Note that ``woken[s]`` is set only in the one cycle in which the engine wake
register holds the wake-up. The priority therefore applies in that cycle
alone. A woken slot that does not get it, because another woken slot comes
first or ``priority_last`` is set, then waits for its round-robin turn as an
ordinary ready slot.

Bench
-----

The testbench takes its pick policy from the define ``PPE_PICK_POLICY``
and uses 0 when it is unset, so the base runs are unchanged.
``designs/ppe_engine_eco.json`` and ``designs/ppe_cluster_eco.json`` list
the patched copy and set the define to 1 for the bench. The issue trace and
every output are compared with the model in every cycle, as in the base.

Three directed cases were added to existing runs, because the cluster's
bench already has the twelve runs that sign-off allows. The table below
lists each case, the run that holds it and what makes that run fail. The
counts of moved and held picks are read from the model's issue select.

.. table:: Directed cases

   ============================ ============== ==================================================================
   Case                         Run            Set-up and check
   ============================ ============== ==================================================================
   four slots woken in one      ``reply_wake`` one reply from each table released together to one engine under
   cycle                                       full load, four times; no pick may pass over a woken slot, and at
                                               policy 1 the pick of the wake-up cycle must be one of the four
   a woken slot straight after  ``reply_wake`` two replies to one engine in consecutive cycles, six times; at
   a priority pick                             policy 1 the first slot must be picked in its wake-up cycle, and
                                               the run fails unless the second slot is passed over at least once
                                               and the model shows held and moved picks
   core reset in mid-traffic    ``core_reset`` up to 16 resets asserted 0 to 3 cycles after a live reply; the run
                                               fails unless one engine reset begins with ``priority_last`` set
                                               (policy 1), or just after a cycle with a woken ready slot
                                               (policy 0)
   ============================ ============== ==================================================================

At policy 1 the ``reply_wake`` run moved 325 picks and held 11, and the
``core_reset`` run had two engine resets begin with ``priority_last`` set.
The ``workload`` run moved 692 picks and held 33.

Figures
-------

The bench prints ``FIGURE reply_issue_cycles`` in the ``workload`` run. It
is the mean number of cycles from a live reply's handshake to its slot's
fetch address, over all 1,120 replies of the run, counted as
``reply_wake_cycles`` counts them. The table gives the figures of the base
and of the ECO from the sign-off runs of section 1.4.

.. table:: Bench figures, base against ECO

   ====================== ===== ===== ============================================
   Figure                 Base  ECO   Meaning
   ====================== ===== ===== ============================================
   ``reply_issue_cycles`` 6.64  4.13  mean cycles from a reply to its slot's fetch
                                      address (``workload``)
   ``cycles_per_header``  5.59  5.62  throughput, at most 6.0 (``workload``)
   ``reply_wake_cycles``  4     4     worst single reply to fetch address, in an
                                      idle engine (``reply_wake``)
   ====================== ===== ===== ============================================

The change cuts the mean time from a reply to the next issue of its slot by
2.51 cycles (38%). Throughput is 0.5% lower, within its target.

Runs
----

The sign-off command ran with ``--only`` and four threads, on commit
``febe1bd`` and, for the mutant run, on ``308e9d5``, which adds only the
recorded figures. Each output folder lies under ``build/signoff``. The ECO
runs used draft configurations in ``build/``, which are copies of the base
ones with the ECO design files. The base runs recorded the new figure in
``runs/signoff.csv``.

.. table:: Sign-off runs

   ==================== ============================= ========================== ======================================
   Configuration        Checks                        Output                     Result
   ==================== ============================= ========================== ======================================
   ``ppe_engine``       lock, design, bench           ``ppe_engine.bench``       pass, 10 runs
   ``ppe_table_access`` lock, design, bench           ``ppe_table_access.bench`` pass, 10 runs
   ``ppe_cluster``      lock, design, bench, coverage ``ppe_cluster.bench``      pass, 12 runs, lines 99.6%, branches
                                                                                 99.0%
   ECO engine           lock, design, bench           ``eco.bench``              pass, 10 runs
   ECO cluster          lock, design, bench, coverage ``eco_cluster.bench``      pass, 12 runs, lines 99.6%, branches
                                                                                 99.0%
   ECO engine           coverage, mutants             ``eco.mutants``            pass, engine lines and branches 100%,
                                                                                 28 of 30 and 18 of 20 caught
   ==================== ============================= ========================== ======================================

The engine's mutant run drew two mutants in the new logic, ``priority_last``
stuck at 1 and ``~priority_last`` inverted, and both were caught by
``one_table``. Its four survivors are the engine survivors already listed in
``runs/mutants.rst`` (the odd bank read in MA, twice, opcode bit 5 in the
branch decode and the EX clock gate).

The twelve runs were also built by hand with the simulator outside sign-off
on three inputs that must fail. The base RTL at policy 1 and the patched RTL
at policy 0 both fail on the trace in ``workload`` (cycle 489), ``reply_wake``
(cycle 3952) and ``core_reset`` (cycle 764), for example::

   ERROR: clk cycle 489: trace_slot[2] differs: dut 0 model 1

Five mutants of the new logic were made by hand and run through all twelve
runs. The table gives the outcome of each.

.. table:: Hand mutants of the patch

   ========================================== ===================== ===============================================
   Change                                     Outcome               Reading
   ========================================== ===================== ===============================================
   ``priority_last`` ignored                  caught by 5 runs      two priority picks running differ from the model
   ``priority_last`` set by every pick        caught by 11 runs
   low half of the search on ``ready``        caught by 10 runs
   ``priority_last`` not reset                survives              after a reset every slot is empty, so no slot
                                                                    is ready until ``priority_last`` has been
                                                                    cleared by a cycle without a priority pick
   ``& ready`` left out of the candidates     survives              a woken slot is always waiting, occupied and
                                                                    not in flight, so it is ready in every
                                                                    reachable state
   ========================================== ===================== ===============================================

Not run and weaknesses
----------------------

Synthesis, equivalence, gate-level runs, timing and layout of the patched
RTL belong to the layout ECO and were not run here. The figures rest on one
seed of each run.

* The two survivors above cannot be caught at any pin. They are listed as
  weaknesses, and the patch keeps the reset and the ``& ready`` as the
  revision's text gives them.
* Outside the model comparison, the bench checks the new policy only in the
  wake-up cycles of its directed events. The second slot of a consecutive
  pair was passed over in all six pairs at policy 0 too, so the held case
  rests on the model's count.
* The counts of moved and held picks come from the model. A fault shared by
  the model and the RTL, which were written from the same paragraph of the
  plan, would not be seen.
