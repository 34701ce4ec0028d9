Design review
=============

Each row below is a fault found in the plan against the requirements, shown
with a concrete failing case, the change made to the plan, and the run that
covers it. Runs named
``test=NAME`` are entries of the top-level testbench. No requirement was eased.
The last column names the check of the release run (``make signoff`` with
``--release`` in a fresh clone of commit 12ce57e, which ended SIGNOFF PASS, record
``runs/signoff_release.rst``) that ran that test or run, and its outcome there. The
sign-off command's ``bench`` runs the testbench on RTL and ``gatesim`` on the
synthesized and final netlists; the reset-X check is the project's own, run beside
it by ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - in the release run
   * - R1
     - A drain that read rows 0 to 127 of bank 0 first, with priority, held bank 0 for 128 cycles. Its queues filled and every port blocked, giving 0.10 to 0.12 updates per bank per cycle against 0.65.
     - serious
     - The drain reads row r of every bank and then row r+1, so each bank gives up one slot in ``NUM_BANKS``. Each atom carries its slot.
     - ``test=sustained`` (throughput figure with the drain streaming), ``test=drain`` (order check)
     - bench ``test=sustained``, ``test=drain``; gatesim on both netlists: passed
   * - R2
     - The throughput model was one cycle optimistic. A credit taken for a push at E1 returns for a push at E4 at the earliest, and two-entry queues then give 0.57 to 0.69.
     - serious
     - Three entries for each port at each bank, and the loop length is stated. The cycle model gives 0.74 at a loop of three cycles and 0.70 at six.
     - ``test=sustained``, ``test=directed`` (every queue full, every credit at zero)
     - bench ``test=sustained``, ``test=directed``: passed
   * - R3
     - With ``drain_ready`` registered before any logic, the output register loaded a new atom over one not yet taken, and a buffer sized to the issue latency alone was one or two entries short. Those rows were already zero, so their sums were lost.
     - serious
     - ``drain_ready`` drives the output register's enable directly, and a read is issued only against a free buffer entry, counting reads in flight.
     - ``test=drain`` (``drain_ready`` low for 1 to 20 cycles, every atom once, totals conserved)
     - bench ``test=drain``; gatesim on both netlists: passed
   * - R4
     - A pair offered to an idle port was lost, because the port's root gate was closed and its enable came from registers that had not yet seen valid.
     - serious
     - No register that can capture a handshake in the next cycle sits behind a root gate. Skid buffers and the import register are gated only at the leaf, by valid and ready.
     - ``test=directed`` (one pair on each port and one import after a long idle), on RTL and netlists
     - bench ``test=directed`` (RTL); gatesim (synthesized and final netlists): passed
   * - R5
     - With port 2 idle and its gate closed, ``pair2_ready`` stayed high through a reset, so a pair was taken during reset. In four-state simulation ready and valid outputs stayed unknown after reset.
     - serious
     - The synchronized reset opens every clock gate, and the ready and valid outputs are ANDed with it.
     - ``test=reset_core``, ``test=reset_both``, the four-state simulation after reset
     - bench ``test=reset_core``, ``test=reset_both``; the own reset-X check on RTL and the final netlist: passed
   * - R6
     - After a core reset alone, the core's scale went back to its default while the slave still read 24, and pairs were converted at the wrong scale.
     - serious
     - The fabric side copies its whole configuration each time ``CORE_BUSY`` falls, and the ports stay closed until the copy has arrived.
     - ``test=reset_core``
     - bench ``test=reset_core``: passed
   * - R7
     - A counter read during a core reset started a handshake that the core never acknowledged, so ``ahb_hreadyout`` stayed low. A drain command written then ran later, during the memory clear.
     - serious
     - A synchronized ``CORE_BUSY`` makes every core-domain access end with ERROR and start no handshake, and nothing is queued.
     - ``test=reset_core``
     - bench ``test=reset_core``: passed
   * - R8
     - BIST started in traffic or during a drain failed good macros or wrote stale sums after its clear, and a drain streamed March patterns as sums.
     - serious
     - A BIST start is taken only when the block is quiet and is otherwise refused with ``BIST_REFUSED``. BIST leaves every row at zero.
     - ``test=bist``
     - bench ``test=bist`` and its run with a macro fault: passed
   * - R9
     - About 3.6 W/mm2 at full load scaled the drop measured on stock grids of this kit to about 3.7%, against 3%.
     - serious
     - The grid is sized from a drop budget for each layer group, with wide M8 and M9 straps and feeds over each bump. An IR estimate on the floorplan's grid with the bump map and regional power is made before the outline is fixed.
     - the early IR estimate (plan, section Power grid), then the sign-off IR check
     - sign-off ir (VDD and VSS): passed
   * - R10
     - A pair with both halves for one bank could overflow a queue when its port held one credit for that bank.
     - minor
     - Two credits are needed when both halves go to one bank.
     - ``test=directed`` (both halves to one bank with one credit left), queue assertions
     - bench ``test=directed`` with its queue assertions: passed
   * - R11
     - The estimate of the accumulate loop was optimistic.
     - minor
     - The budget was corrected to about 570 ps in LVT. The loop still closes.
     - placed timing at SS
     - sign-off slack at SS (accumulate loop): passed
   * - R12
     - A macro clock offset of 60 ps at every corner cannot hold, since buffers at SS are about 1.7 times slower than at FF.
     - minor
     - The offset is stated for each corner and hold at FF is checked.
     - hold at FF at sign-off
     - sign-off slack, hold at FF: passed
   * - S1
     - With the force scale at 2^40 and sums held, a fabric reset alone returned the fabric's scales to 0, the reset values were sent to the running core, and the next pairs were added at 2^0 to sums at 2^40.
     - serious
     - A fabric reset alone sends nothing. The core keeps its scales and closes the pair and import ports when it sees the fabric reset, and opens them only after ``CTRL.PORT_EN`` is written again.
     - ``test=reset_fabric``
     - bench ``test=reset_fabric``: passed
   * - S2
     - An access that started in the two fabric cycles before the synchronized ``CORE_BUSY`` arrived raised a request that the core in reset never acknowledged, so the bus stalled, and an old drain command ran after the reset.
     - serious
     - When ``CORE_BUSY`` rises, a waiting access ends with ERROR and its request is withdrawn. After its reset the core takes a request only after it has seen the request low.
     - ``test=reset_core`` (access waiting when the reset starts)
     - bench ``test=reset_core``: passed
   * - S3
     - The import port had one register and no queue or credits at the banks, so it either overwrote a word when a bank was busy or ran at half rate, and its grant had to cross the block within a cycle.
     - serious
     - The import has a two-entry skid buffer, a push register, and a two-entry credited queue at each bank, with the fence covering it. The flops are in the cell budget.
     - ``test=sustained``, ``test=directed`` (import after idle, import and pair to one slot)
     - bench ``test=sustained``, ``test=directed``: passed
   * - S4
     - A fabric reset that fell while the core was capturing a scale write cleared the held data under the core's synchronized request, so the core could load a zero or mixed scale.
     - serious
     - The held data registers have no reset, and the fabric side reloads them only while its synchronized acknowledge is low.
     - ``test=reset_fabric`` (reset in each fabric cycle of a handshake)
     - bench ``test=reset_fabric``: passed
   * - S5
     - BIST needed closed ports, but nothing closed them after the configuration arrived, so every BIST start was refused and ``test_bist_done`` never rose.
     - serious
     - ``CTRL.PORT_EN`` resets to 0 and gates the pair and import ports. BIST from either source is taken when the ports are closed, every accepted update is written and no drain runs.
     - ``test=bist`` (from the pin after reset, and from the slave)
     - bench ``test=bist``: passed

Revision 1.2
------------

The spare cells of revision 1.2, then added by ECO 2 on the 1.1 layout (design plan,
sections Spare cells and Earlier releases), were reviewed in the same way before their
stage was written. Each row names the run of ECO 2 that covers it, in the run record
"ECO 2: spare cells in the 1.1 layout". The groups, their ties and their clock reach
are those of the current spare-cell stage, whose keep-out is covered by row T6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 26 14 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - in the ECO 2 runs
   * - E1
     - The spares could not serve a metal-only fix. A new fabric-side register needs ``clk_fabric``, but most leaf nets within reach are gated core-clock nets; a metal-only ECO keeps the base layers, so it can add no hold buffer and no tie of the other value, and one tie a group cannot turn an OAI into a NOR.
     - serious
     - Each group has both ties, three buffers, a clock gate and a scan flop. Each group stands within 8 um of an ungated or root-level clock net, of ``clk_fabric`` too in the north-band squares over its tree, and the inventory gives each flop's nearest nets. A trial hooks one core-clock and one fabric-clock register by metal alone on a scratch copy.
     - ``make eco2-trial``: frozen check with ``base_layers`` and timing
     - first trial: frozen (``base_layers``) and slack passed, clock slew failed (80 ps at TT) on a trunk net, so trunks no longer count for reach; second trial: frozen and every timing check passed
   * - E2
     - Two own checks fail on the spares: the power check allows at most 100 drivers without wires (33 today, and every open spare output adds one), and the scan check requires the chains to hold every scan flop of the netlist.
     - serious
     - Both checks take the inventory, exempt exactly its spares by name, print their count, fail on an inventory that disagrees with the netlist, and keep their guards for every other cell. Each was seen to fail on its old fault with the exemption on.
     - ``make eco2-checks``; the failing-once runs in the record
     - own checks on the final netlist of 1.2: passed (134 spare flops and 1,608 spare drivers exempted); both guards failed on their old faults
   * - E3
     - The bench changes broke the patch chain: the fault-bit checks live in ECO 1's bench patch, and a line added to the 1.0 bench shifts its hunks, so the patched sources, both ECOs and CI stop.
     - serious
     - The 1.1 bench changes are a patch of ECO 2 of their own, applied after ECO 1's. The 1.0 edit keeps every line number, so ECO 1's patch applies unchanged. The 1.1 bench and gate simulation were run once with the new 1.0 checks.
     - ECO 1 and ECO 2 bench runs in the landing checks; the 1.1 run in the record
     - 1.1 bench 16 of 16 and gatesim 24 of 24; ECO 2 bench 16 of 16
   * - E4
     - The keep-out covered setup at SS alone. Hold at FF is +5.8 ps at sign-off (+2.4 ps at a drain scan input in ECO 1's stage timing), ECO 1's router moved 16 neighbour nets and shifted drain data by up to 3.2 ps, and no start cell may be repaired.
     - serious
     - The keep-out is every endpoint within 10 ps in any mode, setup and hold, at SS and FF, from the 1.1 sign-off run and the stage's own timing, with the cells of their paths and leaf clocks. Every start wire is held except the 11 nets whose metal 2 must make way for a spare flop, and the stage fails if a check within 10 ps loses over 1 ps.
     - keep-out slack of ECO 2's stage in each mode at SS and FF; sign-off slack
     - stage: 109 guarded checks, worst change -0.11 ps; sign-off: the 75 keep-out checks changed by -0.09 ps at worst, SIGNOFF PASS

Revision 1.3
------------

The rows below are the cases of the changes of revision 1.3 (design plan, sections
Crossings, Clocking and Spare cells), each worked through on the RTL or the flow. A row
of severity none is a case that holds as designed, with the reason.
``reset_fabric_ahb``, ``reset_fabric_scales`` and ``reset_fabric_copy`` run inside
``test=reset_fabric``. In the recorded whole sign-off run of the 1.3 layout (commit
404566b; run record "Revision 1.3: fabric reset faults, a new layout with spare cells")
the bench passed on the RTL and on the synthesized and final netlists, and the run ended
SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Both scales at 21 and sums held. A fabric reset alone returned ``FORCE_SCALE`` and ``ENERGY_SCALE`` to 0 in the fabric, and the core kept 21 (row S1). The next write of ``CTRL.PORT_EN`` alone sent the whole configuration word, the core loaded both scales from it, and the next pairs were added at 2^0 into sums at 2^21.
     - serious
     - The configuration word carries a load bit for each scale, set once software has written that scale since the last fabric reset. The core loads ``PORT_EN`` from every word and a scale only when its load bit is set.
     - ``reset_fabric_scales`` (a fabric reset after scales of 21, then ``PORT_EN`` alone or after one or both scale writes, and a known pair drained at the scales last written)
   * - T2
     - A core read of ``STATUS`` holds ``ahb_hreadyout`` low in its wait states. With ``rst_fabric_n`` falling 0.1 ns after a ``clk_fabric`` edge, the synchronizer's output fell at once, but the registers behind the outputs have a synchronous reset, so ``ahb_hreadyout`` stayed low for 1.9 ns more, until the next edge. In the first ERROR cycle ``ahb_hresp`` stayed high over that edge, so the master saw a first ERROR cycle followed by OKAY. From power-up both outputs were unknown until the first ``clk_fabric`` edge.
     - minor
     - ``ahb_hreadyout`` is ORed with the inverted synchronized fabric reset and ``ahb_hresp`` ANDed with it in ``facc``, as the ready and valid outputs are with the core reset.
     - ``reset_fabric_ahb`` (both outputs looked at before the next edge after the reset falls, in each wait state of a core read, in both ERROR cycles and from power-up)
   * - T3
     - A fabric reset in any fabric cycle of a scale copy might leave the core with the load bits of one word and the scales of another.
     - none
     - None needed. The held word is loaded whole when a copy is sent, only while no copy is in flight, and has no reset. The core takes it whole, and only while it does not see the fabric in reset, so it keeps the old scales or takes the new ones.
     - ``reset_fabric_copy`` (a reset at three points of each fabric cycle of a copy, then ``PORT_EN`` alone; both outcomes must occur and no other)
   * - T4
     - The core converts at 21. A fabric reset alone, no scale write, then a core reset: the core's scales return to 0, the copy after the core reset carries no scale, and a write of ``PORT_EN`` opens the ports at scales of 0.
     - none
     - None needed. 0 is what ``FORCE_SCALE`` and ``ENERGY_SCALE`` hold and read after the fabric reset, and the specification gives a core reset alone the values that the fabric registers hold, so the core converts at the scales that software reads.
     - No bench run. ``test=reset_both`` reaches the same register state, but writes both scales before it opens the ports.
   * - T5
     - At the release of the fabric reset, ``ahb_hreadyout`` or ``ahb_hresp`` might glitch as the synchronizer's output and the registers behind the outputs change at one ``clk_fabric`` edge.
     - none
     - None needed. The synchronizer's output rises at a ``clk_fabric`` edge, and the registers, reset at every edge before it, hold 1 and 0 and keep them over that edge, so the other input of the OR and the AND does not change.
     - ``reset_fabric_ahb`` checks the values through the reset and the first access after it. No run looks for a glitch at the release edge.
   * - T6
     - Spares placed before routing hold their sites through routing and the routed repair. Placed by the spare rule alone, a group may stand on the free sites beside a cell of a path within 10 ps of its limit after the clock tree (288 endpoints in this layout), where the routed repair would size or buffer that path.
     - minor
     - The keep-out: the cells on the worst setup and hold paths to every endpoint within 10 ps in the stage's own timing at SS and FF (1,151 cells of 288 endpoints) are kept 1.5 um clear of every spare, and a square with no free place outside them gets no group (6 of 138). The routed repair then ends at +1.85 ps of setup and +10.21 ps of hold slack in the flow's timing.
     - sign-off slack of the 1.3 layout, setup and hold in every mode at SS and FF
