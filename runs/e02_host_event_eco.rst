E02: the Release 1.2 functional ECO on the Release 1.1 layout
=============================================================

Release 1.2 adds ``EVENTS[4]`` ``HOST_ERROR`` with ``IRQ_ENABLE[4]`` and a new
``ID``, and makes every counter count the event of the cycle in which
``CLEAR_COUNTERS`` takes effect (interface specification, Register map and
Order of simultaneous requests). The change is made as a functional ECO on the
routed Release 1.1 database, ``build/pnr/9_final.odb`` as ``make`` builds it
at commit bd22d9f. Before the ECO ran, that database was compared file by
file with the clean-checkout run S10 and found the same.

The RTL and testbench changes are patches in ``eco/host_event/``. ``make
eco-synth`` synthesizes the patched copy with the release's script (46,082
cells, 15,126 flops, against 45,929 and 15,121). That netlist is sign-off's
``files.synth``, and the gate changes are derived from the RTL difference,
not copied from it, because its structure differs throughout from the
Release 1.1 netlist.

The runs below were made in the working checkout at commits b86c9c2 to
0abf46a, on 4 threads for each tool and 8 for the sign-off command, with other
runs sharing the machine.

How the ECO finds its nets
--------------------------

The routed netlist keeps the names of registers and ports, but not those of
the logic between them. ``scripts/eco_nets.py`` simulates the routed netlist
with 4,096 random samples and proposes, for each connection point, the nearest
net whose samples match, and z3 then proves it. Registers and ports are
matched by a function of their names (for example the read word that the
AHB side decodes). A counter's event is the one net through which everything
but the counter, its clear and the reset reaches its clock gate, or a gate
over the nets at that boundary. It is proved equal to the register's next bit
0 with the counter held at zero and no clear, while the command strobe stays
free. A second proof shows that a clear opens the counter's clock gate with 0
on its D pin, so that a gate in front of the D pin decides the cycle.

.. code-block:: text

   eco_nets: u_link_n.crc_error_count[0]: event ['NET', 'net5883'] proved over 873 nets (1 tried)
   eco_nets: u_link_n.replay_count[0]: ['NET', 'net6022'] matches the samples but not the proof
   eco_nets: u_link_n.replay_count[0]: event ['OR2', '_024445_', 'net6022'] proved over 1069 nets (2 tried)
   eco_nets: u_local.host_errors[0]: event ['AO21', '_023581_', '_023660_', '_027365_'] proved over 378 nets (1 tried)

Eight counter events are single nets. The four replay counters hear
``nack_replay | timeout`` through two nets, because synthesis merged the OR
into the clock gate enable, and the discard counter hears ``host_error``
through three. In each replay counter the timeout half is so rare that the
random samples alone would have taken the other half for the whole event. The
proof rejected it.

Gate changes
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Cells
   * - each link unit
     - bit 0 of ``CRC_ERRORS``, ``NACKS`` and ``REPLAYS``: an AO21x2 (AO221x2
       for the replay counter) in front of the D pin, ``clear & event`` or the
       old next state
     - 3, 12 in all
   * - local port
     - bit 0 of ``HOST_ERRORS`` (AO21x2), the discard event as one net
       (AO21x1), the flag ``event_host_error`` with its set and clear (four
       NOR2, one scan flop)
     - 7
   * - register block, core side
     - the clear of all thirteen counters with the reset released, one NOR3x2
       beside the command registers; ``event_levels[4]`` (NOR2, scan flop)
     - 3
   * - register block, AHB side
     - synchronizer bit (two scan flops, two inverters), ``reg_irq_enable[4]``
       behind the clock gate of the other four (AND2, scan flop), the
       interrupt term (NOR3, OR2), ``ID`` bit 1 on word 0 (two NOR3, AND3,
       OR2), read bit 4 for ``IRQ_ENABLE`` and ``EVENTS`` (two AND3, two
       AND2, three inverters, NOR2, AO21, AO22, OR2)
     - 23
   * - hold repair
     - 30 hold cells (HB1xp67) on 32 endpoints; two input buffers resized to
       hold cells
     - 30

The five new flops are scan flops. ``event_host_error`` joined chain 9 and
``event_levels[4]`` chain 11, two of the seven core_clk chains that held 979
flops, each at the hop nearest to it. The three hclk flops joined the hclk
chain (428 to 431), none at its end. The chain report
``reports/scan_chains.txt`` of the ECO layout is written by the ECO. Each new
flop is clocked by a leaf net of the clock that serves its neighbours of the
same register group: the local port's gated clock, the free-running
``core_clk`` of the event levels, the ``hclk`` leaves of the synchronizer, and
the clock gate of ``reg_irq_enable[3:0]``.

Start cells are locked around every legalization, resized ones too. Fillers
are taken out around the new cells in the functional stage, and before the
repair in the hold and limit stages, and put back after routing. Only the
nets of new, resized or moved cells lose their wires and are routed again.

Sign-off's ``frozen`` check
---------------------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 5 changes
   cells_added 75  cells_removed 0  cells_resized 2  cells_moved 0  nets_rerouted 187

Ports, pins, pin order, outline and placement show 0 changes.

Before and after
----------------

S10 is Release 1.1's clean-checkout sign-off. The ECO figures are from the
sign-off run of the ECO configuration in the working checkout, whose only
failures were the equivalence check (stopped undecided, see below) and the
record, which had no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S10)
     - Release 1.2 ECO (E02)
   * - setup at SS
     - +67.1 ps
     - +67.0 ps
   * - hold at FF, both modes / TT / SS
     - +11.7 / +17.5 / +22.8 ps
     - +12.1 / +17.6 / +22.6 ps
   * - power under the workload (goal at most 86.5 mW)
     - 86.33 mW
     - 86.34 mW
   * - cell area (goal at most 10,200 um2)
     - 9,963.4 um2
     - 9,971.1 um2
   * - cells after layout / hold cells
     - 53,556 / 2,620
     - 53,631 / 2,652 (30 new, 2 resized)
   * - cells added / nets rerouted (goals at most 200 / 600)
     - no goal
     - 75 / 187
   * - drop, VSS
     - 1.62%
     - 1.62%
   * - signal wire
     - 538.0 mm
     - 540.0 mm
   * - DRC, LVS, router violations
     - clean, clean, 0
     - clean, clean, 0
   * - bench, coverage, mutants
     - 12 runs, 99.7% / 99.0%, 29 of 30 (17 of 20)
     - 12 runs, 99.8% / 99.2%, 29 of 30 (17 of 20)

The ECO's stages took about 8 minutes: the net finder 50 s, the functional
stage with its routing 1 minute (the detailed route itself 12 s), then
extraction, the setup guard, hold repair, limit repair and the checks at each
corner, the final timing and the GDS.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Figures
     - Then
   * - A
     - Thirteen counter gates and the local flag read ``cmd_valid`` and
       ``cmd_clear_counters`` straight from their 1x flops, through one NOR3
       in each unit
     - ``cmd_valid`` at 22.5 fF and 217 ps slew, setup at SS 16.2 ps on the
       ECO's own timing (58.4 before)
     - one NOR3x2 beside the command registers for all units (review row H2)
   * - B
     - Hold repair on the filled rows
     - RSZ-9913, no room for a hold cell; hold at FF 9.3 ps, under the 10 ps
       floor
     - fillers out before the repair (H3)
   * - C
     - Events chosen by random samples against the clock gate enable alone,
       with the command strobe held at 0
     - sign-off's ``equiv`` found 4 registers different:
       ``u_link_e.replay_count[0]``, ``u_link_w.replay_count[0]``,
       ``u_local.event_host_error``, ``u_local.host_errors[0]``
     - proofs with z3 on the next state, command strobe free (H1)
   * - D
     - Gates in front of the D pins placed beside their registers
     - the CRC events drove long wires; setup at SS 25.7 ps
     - back to the centre of the connected cells
   * - E
     - The same gates at the centre of their cells, at 1x
     - slew 334 ps at ``u_link_w.replay_count[0]``/D (limit 320)
     - 2x gates (AO21x2, AO221x2): setup 58.4 ps and hold 12.1 ps on the
       ECO's own timing, the layout signed off here
   * - F
     - ``make eco-lec-final`` first ran with the patched synthesis as the
       release's synthesis netlist
     - the Release 1.1 layout in ``build/pnr`` was rebuilt from that netlist up
       to detailed routing before the run was stopped
     - restored from the S10 copy and compared file by file; the inner call
       keeps the release's netlist (H5)
   * - G
     - ``make -o`` kept that call from rebuilding layouts
     - it also kept it from seeing a newer netlist, and the check compared
       attempt C's netlist: NOT-EQUIVALENT at ``ahb_hrdata[0]``
     - the netlist by its absolute path; EQUIVALENT, with scan held off
   * - H
     - Sign-off's ``equiv`` on attempt E
     - ERROR, 15,129 of 15,131 registers undecided: the solver was stopped at
       the stock time-out. The same solver command alone took 27 minutes and
       left no counterexample.
     - ``patience = 6`` in the ECO configuration. A run at ``patience = 4``
       still left 4,934 registers undecided after the second pass's 40
       minutes, and so did S12 at ``patience = 6`` and a run of the check
       alone at ``patience = 12`` (8,940 s): the check stays open as a limit
       of the command

Left open
---------

- The ECO adds 30 hold cells, most of them on paths through the new gates.
  Two start cells (input buffers) were resized to hold cells by the hold
  repair. Sign-off lists them as resized, and no start cell moved.
- The net finder's proofs rest on the routed netlist that the router writes
  and on the cells' Liberty functions. The routed ECO netlist is proved
  against the patched RTL as a whole (``make eco-lec-final``). Sign-off's
  ``rtl`` check passes but rests on random cycles for 4,977 of its 47,108
  points, and its ``equiv`` check left 4,934 registers undecided (run E03).
