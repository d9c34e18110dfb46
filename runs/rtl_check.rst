Register names and the RTL check
================================

The sign-off ``rtl`` check compares the final netlist with the RTL one
register at a time. It pairs each flip-flop with an RTL register by name
first, and guesses the rest from their behaviour in random runs. A
register whose inputs come from a wrongly paired or unpaired register
cannot be proved, even when its own name is right.

Run E1 is the check alone on run M2's final database, whose netlist is the
synthesis of run M1, at commit fe629db::

    signoff run signoff/calabar_ors.toml -j 3 --only rtl --out build/signoff/rtl

It took 18 minutes and gave the figures of run M1's full run::

    OPEN  rtl          3 of 6 items passed, 1103 s
        fail outputs: 12 of 100 outputs differ from the RTL: apb_prdata[17], ...
        fail registers: 6396 of 22821 registers' next states differ from the RTL: ...
        fail macros: 17 of 2200 macro inputs differ from the RTL: ...
        note: 652 registers of the RTL have no partner: ...
        note: 305 registers of the final netlist have no partner: _230862_, ...

Its ``points.txt`` lists 6,082 next states as unmatched (they differ only
through registers without a partner), 314 as different and 5 as
undecided.

Causes
------

Every register without a partner falls into one of four causes. The
names are compared with the flip-flops of both synthesized netlists.

.. list-table::
   :header-rows: 1

   * - Cause
     - RTL
     - Netlist
     - Examples
   * - Array words and bits renamed by synthesis
     - 417
     - 53
     - ``u_ready_finder.in_visit_q[10][0]`` (150 of 160 bits, and
       ``u_credit.reserve_q`` alike), ``u_ready_finder.u_pending.domain_q[8][10]``,
       ``u_state_xbar.u_enqueue_buffer.slot[0][45]``. In the netlist
       ``u_release_engine.deficit_q[1][3]``
   * - Flip-flops with names made up by synthesis
     - 0
     - 36
     - ``_230862_``, ``_230883_``, ``_230895_``
   * - Registers merged with an equal one, or removed
     - 19
     - 0
     - ``rel_port[0]`` to ``[4]``, ``apb_prdata[17]``,
       ``u_completion.fresh_q``, ``u_release_engine.keep_above_q[1]``
   * - The same name on both sides, dropped with the registers they read
     - 216
     - 216
     - ``g_state_bank[0].u_state_bank.queue_tail[0]``,
       ``g_desc_bank[7].u_desc_bank.queue_count[1]``,
       ``u_credit.take_hit_q[30]``
   * - In all
     - 652
     - 305
     -

The flow's synthesis left register arrays as memories up to its fine
stage. There the write ports of an array were merged into wide rows, so
the ready finder's ``in_visit_q`` (32 words of 5 bits) became 2 rows of 80
bits, and its flip-flops were named ``in_visit_q[0][0]`` to
``in_visit_q[1][79]``. Row 1 holds words 16 to 31, so ``in_visit_q[1][0]``
holds bit 0 of word 16, and the check paired it by name with bit 0 of
word 1. The same happened to ``reserve_q``, the release
engine's ``deficit_q`` and ``head_q``, the pending list's ``domain_q`` and
``age_q`` and one link bank's ``write_later``. Where unused bits were
dropped, the rest were numbered again from 0 (the enqueue buffer keeps 31
of its 53 bits, named 0 to 30, and the descriptor write buffer 45 of 49).

Synthesis also turned some array reads into registered reads and built
flip-flops for them that drive no named wire. 44 flip-flops had made-up
names, and 36 of them found no partner. Their inputs come from the read
pointers (``read_slot``) of the crossbar and lane buffers, and run Y2's
netlist below has none of them and 36 fewer flip-flops. The other 8 take
the place of the link banks' ``response_lane``. The flow's script already
renames every cell after the wire it drives before the flip-flops are
mapped, which is the step that the sign-off's help advises. Splitting the
nets first changes no name, which is why the trial of run Y1 saw no
change.

The registers in the third row are ordinary synthesis: the bits of
``rel_port`` equal bits 7 to 11 of ``rel_domain``, the 8 set bits of the
identification word in ``apb_prdata`` are one flip-flop, and bit 0 of the
engine's round-robin masks is constant. The last row holds registers whose
names are right. Their next states read registers of the first three
rows, so the check could not prove them under its pairing and gave up
their pairs as well.

Fix
---

Commit 7ecf053 adds ``flow/scripts/synth_arrays.tcl``, which
``flow/config.mk`` names as ``SYNTH_CANONICALIZE_TCL``. It maps every
register array to flip-flops, a word a row, right after the RTL is read,
so no later pass sees a memory. Run Y2 is the synthesis of that commit::

    make -f flow/flow.mk synth FLOW_DIR=build/flow-synth FLOW_CORES=3

It took 7 minutes. The canonicalize log shows the hook's
``memory_collect`` and ``memory_map``, and the netlist has
``u_ready_finder.in_visit_q[0][0]`` to ``in_visit_q[31][4]``. Of the 652
RTL registers without a partner in run E1, 633 now have a flip-flop of
exactly their name (216 before). The other 19 are the merged and removed
registers.

No layout of the new netlist exists, so the check cannot be run on a
final database of it. Runs E2 and E3 run the check with a synthesized
netlist in both places: ``[files] synth`` and, through an unplaced
database read from that netlist, ``[files] odb``. The configurations are
edited copies under ``build/rtl_trial`` and are not committed. Run E3 is::

    signoff run build/rtl_trial/calabar_ors.toml -j 1 --only rtl --out build/signoff/rtl_new_synth

.. list-table::
   :header-rows: 1

   * - Figure
     - E2, run M1's synthesis
     - E3, run Y2 (7ecf053)
   * - Flip-flops
     - 23,000
     - 22,964
   * - With made-up names
     - 44
     - 0
   * - Cells (area)
     - 137,205 (33,552 um2)
     - 136,425 (33,504 um2)
   * - RTL registers without a partner
     - 646
     - 63
   * - Flip-flops without a partner
     - 299
     - 48
   * - Next states not matched
     - 6,395 of 22,825
     - 722 of 23,478
   * - Outputs not matched
     - 12 of 100
     - 12 of 100
   * - Macro inputs not matched
     - 15 of 2,200
     - none (item passes)
   * - Items passed
     - 3 of 6
     - 4 of 6

What is still open
------------------

Run E3 still fails. Its 63 and 48 registers without a partner are the 15
merged or removed registers of the third row (``rel_port``, 7 bits of
``apb_prdata``, ``fresh_q``, ``keep_above_q[1]`` and one bit of the
descriptor write buffer) and 48 names on both sides, the credit unit's
``take_hit_q``, which reads ``rel_port``, and the engine's
``keep_context_q``, which reads ``keep_above_q``. The 722 next states are mostly the credit unit's ``credit_r`` (384)
and ``reserve_q`` (155), behind ``take_hit_q``. The 117 that differ are
the completion unit's ``entry_q`` (114), ``write_q``, ``newest_q`` and one
``take_hit_q``. Synthesis merged ``write_q[1]`` and ``[2]`` with
``newest_q[0]`` and ``[1]``, which have the same inputs, reset and enable.

Small cases of these merges pass the check: a 32 by 5 bit array in the
merged row shape, the completion's write ring, a ``rel_port`` copy of
``rel_domain`` feeding 32 hit flags, and the completion unit synthesized
alone. They were built by hand and are not kept. So the check is not shown
to pair a correct netlist wrongly, and no tool entry is drafted. In the
full design it does not find the partners that it finds in the small
cases.

Run E4 repeats run E3 with the merged registers listed under
``[[retimed]]`` in an edited copy of the configuration (``rel_port``,
``apb_prdata``, the completion unit's ``fresh_q``, ``write_q`` and
``newest_q``, the engine's ``keep_above_q`` and the descriptor write
buffer's ``slot``). The completion unit's 117 differences are then gone,
but 581 of 23,452 next states stay unmatched, 77 and 62 registers have no
partner, and ``u_credit.take_hit_q`` differs, so the check fails before
its random runs. Listing the merged registers is therefore no way out
either, and the configuration is unchanged.

Run Y2's netlist passes the sign-off ``gatesim`` check (24 of 24 items,
the 12 bench runs from three random starts and from all ones), run with
the configuration of run E3 and ``--only gatesim``, so that the same
netlist stands as the final one. The ``equiv`` check of run
Y2's netlist against run M2's final netlist cannot pair the renamed arrays
either (3,732 of 22,900 next states not matched), so it says nothing about
the change.

Other effects of the change:

- The floorplan stage sized the core from the netlist's cell area. Run
  Y2's netlist gives 18,242 um2 of cells against 18,290, which would have
  made the core 360.72 x 180.36 um, one row less than the frozen 361.26 x
  180.63 um. The floorplan now holds the frozen 669 rows whatever the cell
  area (commit 1e175be).
- The synthesis key in ``flow/flow.mk`` hashes the hook file too, so an
  edit of ``synth_arrays.tcl`` alone redoes synthesis.
- The change of ``flow/config.mk`` changes that key, so the next flow run
  redoes every stage from synthesis. The layout, the full sign-off run and
  the ``rtl`` check on a final database of the new netlist have not been
  run.

Registers kept through synthesis
--------------------------------

Merging needs two registers that synthesis sees as equal, so a ``keep``
attribute on every register, set in the same hook after the arrays are
mapped, would leave each one with its RTL name. Two syntheses were tried
in scratch clones with ``setattr -set keep 1`` on every flip-flop cell, and
neither ended:

- The first stopped in Yosys's ``check`` pass after the flatten, killed
  after 28 minutes.
- The second, run beside the next layout, spent about 15 minutes in each
  ``check`` pass and was stopped after 1 h 52 min in ABC, whose input held
  3,058,785 gates (377 MB of BLIF). The synthesis of commit bbeb299 without
  the attribute takes 8 minutes in all (136,425 cells).

The attribute also keeps the flip-flops that synthesis would otherwise
fold into enables or constants, which is the likely cause of the growth.
It is not in the flow, and the 722 unmatched next states of run E3 stay
open.
