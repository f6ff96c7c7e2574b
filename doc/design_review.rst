Nontronite-PRM design review
============================

The plan was reviewed before design work by working concrete cases through
it. R1 to R12 are the findings of the first review and S1 to S5 those of a
second review of the revised plan. Every finding was accepted and its fix is
part of the specification. A finding is rated high when the block would put
wrong REs on the air, lose alignment or fail a sign-off limit in normal
operation, and medium when the damage is limited to a reset, a stall, a
count or a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high, misses the slot
     - The carrier number in TUSER made TLAST end a whole symbol of one
       carrier, so carriers came one after another. A lane takes a CDD beat
       in two cycles, so six carriers of 600 beats took 6400 to 7200 cycles
       against 5302. Four credits over an 8-cycle loop also held a lane to
       half a beat per cycle.
     - The carrier moves to ``s_axis_tdest`` and TLAST closes one carrier's
       symbol, so carriers interleave. The interface states the order that
       the rate needs. The lane's input FIFO of 12 beats covers the credit
       loop.
     - bench runs ``workload`` (``symbol_cycles`` at most 3780) and
       ``sequential`` (every RE, carriers in sequence)
   * - R2
     - high, wrong channel estimate
     - Reference REs were inserted after the rotator and gain. With a port 1
       delay of 8 samples of 2048, the port 1 data had turned 90 degrees at
       k = 64 while its RS had not, so SFBC combining failed.
     - Reference and zero REs enter at the mapper, ahead of the rotator and
       gain, which act on every RE.
     - bench run ``delay_gain``
   * - R3
     - high, all later symbols shifted
     - Symbol alignment rested on beat counts. A core reset after beat 300
       of a 600-beat symbol, with the upstream running on, made beat 301 a
       first beat, and a 599-beat symbol shifted every later one.
     - TLAST goes into the lane with a queue of last-beat addresses. Short
       data is filled with zero and excess data dropped, and both are
       counted. Realignment after a reset is by the first flag (S4).
     - bench runs ``core_reset`` and ``first_flag`` (short and long
       symbols, SHORT and LONG counts)
   * - R4
     - high, wrong RS values
     - No lane port carried the symbol and slot numbers, although c_init
       changes every symbol (8193 at l = 0 and 12289 at l = 4 for cell ID
       0). A commit between the generator's start and the mapper's end gave
       RS of one cell ID at the positions of another.
     - A start record per symbol on ``sym_`` carries the tags and the
       configuration latched at the first beat. The grid keeps the tags for
       ``grd_``.
     - bench run ``commit``
   * - R5
     - high, 400 REs per symbol misclassed
     - With MBSFN period n4, one subframe number is MBSFN in one frame and
       normal in the next, and the generator could not tell them apart.
     - ``s_axis_tuser`` carries an MBSFN flag per symbol.
     - bench run ``mbsfn`` (alternating MBSFN and normal symbols with equal
       subframe numbers)
   * - R6
     - medium, one beat lost at a reset
     - Resets acted only through the synchronizers. With ``core_rst_n``
       falling 300 ps before an edge at which ``s_axis_tvalid`` and
       ``s_axis_tready`` are high, the upstream counted a beat that the
       block dropped, and the grid streams handed out beats after reset.
     - The synchronizer outputs assert asynchronously and gate the
       handshake outputs. The minimum reset lengths cover the lanes' lag and
       the crossing handshake.
     - bench run ``resets``
   * - R7
     - medium, one beat lost per stall
     - A plain merge register between two stages with registered ready lost
       a beat at every falling ``mN_axis_tready``.
     - Every registered stage of a valid and ready stream is a two-entry
       skid buffer. The grid read takes four or five cycles.
     - bench run ``backpressure`` (random ready on all six outputs, every
       RE checked) and the read-latency harness (at most six cycles)
   * - R8
     - medium, wrong counts only
     - Error counters in the APB domain saw core events only through a
       handshake of 22 to 32 cycles, so ten bad beats in a row counted as
       one.
     - Saturating counters in the core domain, with a snapshot moved to the
       APB side.
     - bench run ``bad_dest`` (exact count of a burst)
   * - R9
     - medium, port timing fails at the top
     - A clock trunk tapped along the 600 um strip from the west end put
       lane 5's output registers about 250 ps after the input skid buffer,
       against a window of 47 ps.
     - Root at the middle of the strip and a balanced tree to the six lane
       pins and the strip's clusters.
     - sign-off ``clocks`` check of ``prm_top`` at SS and FF, flat timing
       script
   * - R10
     - high, fails the IR-drop limit
     - With one feed point per bump at 50 um, the kit's record of 2.7% at
       1.6 W/mm2 gives about 1.6% at 1 W/mm2, over the top's share of 1.2%.
     - Each bump is fed as points under its 16 um pad, and the limit is
       split as 0.6% in the lane and 1.4% at the top.
     - sign-off ``ir`` check at both levels
   * - R11
     - medium, top fails the tap rule
     - The 10 um channels and side margins left row segments under 14 um,
       which got no taps, so the top failed the tap rule, the well check and
       the early check.
     - Rows only in the strip, with hard placement blockages in the
       channels and margins.
     - sign-off early check of the placed top, floorplan check in CI
   * - R12
     - medium, utilization off target
     - The 15% allowance left out hold buffers for 1034 SRAM inputs (about
       50 ps each) and taps, so the routed lane came out near 53%.
     - 25% allowance plus taps. Utilization is measured on the routed lane,
       52% within one point, and the outline is fixed from the first routed
       lane.
     - utilization check of the floorplan script on the routed lane before
       RTL freeze
   * - S1
     - high, all upper REs rotated wrongly
     - k = 599 is subcarrier -1 and k = 600 is +1. With a delay of 256
       samples of 2048 (45 degrees per subcarrier) the phase must advance 90
       degrees across the centre, but an accumulator stepped per k advanced
       45, which left all 600 upper REs 45 degrees off, RS included.
     - The phase is STEPp x n(k), so the accumulator adds a second step
       between k = 599 and k = 600.
     - bench run ``delay_gain`` (phase ramp against a true cyclic shift
       across the centre)
   * - S2
     - high, mapped with a configuration that APB does not show
     - A core reset alone returned the core copy of the configuration to
       reset values while APB still read the committed one, and only a new
       commit transferred it again.
     - The committed set is kept in the APB domain and transferred again
       after every core reset. ``s_axis_tready`` stays low until it has
       loaded.
     - bench run ``core_reset``, without a new commit
   * - S3
     - high, MBSFN data equalized wrongly
     - MBSFN RS had no defined port. In CDD with equal layers the data goes
       on port 0 only, so RS on both ports would make the receiver estimate
       h0 + h1.
     - MBSFN RS on port 0 only. MBSFN data is sent in CDD with equal layers
       and takes the same path.
     - bench run ``mbsfn`` (data equalized with the RS estimate)
   * - S4
     - medium, one symbol lost after a reset
     - After a core reset the distributor dropped each carrier's beats up to
       the next TLAST, which discarded an intact first symbol. An output
       symbol cut by the reset had no TLAST, so a neighbour that frames on
       TLAST joined two symbols.
     - First-beat flag in bit 9 of ``s_axis_tuser`` and ``mN_axis_tuser``.
       After a reset input beats are dropped only until a flagged one, and
       a flagged output beat ends any unfinished symbol.
     - bench run ``first_flag``
   * - S5
     - medium, misses the 3780-cycle goal but not the slot
     - With carriers in runs of 16 beats at half rate on average, writes
       starved the precoder. The 3-word prefetch lasted 6 cycles, the layer
       buffer filled after about 820 cycles, and the symbol took over 3850
       cycles.
     - The interface limits a carrier to 16 of any 32 consecutive beats, and
       the prefetch FIFO holds at least 12 words per layer.
     - bench run ``runs16`` (fails above 3780 cycles)

Changes after the first layout
------------------------------

The architecture changed in eight places while the first lane and top were
laid out, and these changes were reviewed by the same method. Synthesis
infers clock gates on banks of 16 bits or more (328 in the lane) and
``ROT_COEF_W`` is 16. The lane outline is fixed at 95.148 um from the first
routed lane. ``scan_en`` is held by case analysis at both levels, the top
holds ``scan_in`` at 0 in functional mode, and the lane takes ``scan_in``
with a minimum input delay of -100 ps and a late budget of 300 ps. A band of
24 rows on the top's north edge holds the scan port buffers and the lanes'
scan-enable drivers. The lane's M5 straps are at 2.7 um pitch. The RTL's
internal assertions were removed, and the interface gives a lane's rate as
one symbol in 1207 cycles.

Six of these held when worked through. Every inferred gate has its test
enable on ``scan_en`` after scan insertion, the synchronous reset is part of
each inferred enable, and the gated netlist is equivalent to the RTL. At a
width of 16 the rotator keeps 18 bits before the gain, so a full-scale RE
turned by 45 degrees (46,341) does not wrap. The fixed outline of 1762 sites
measures 51.9% on the routed lane, its 311 south pins fit the 61.7 um
between the macro columns at one pin in four M5 tracks, and the top comes to
633.7 by 307.8 um (2.06 to 1) with channels of 10.26 um. The band's 6.48 um
covers the 5.3 um that one M8 strap of each net spans, and its rows run the
full width of the die, so they take taps. The lane's clock spread at its
scan inputs is 29 ps each way (5% of about 580 ps), well inside the 100 ps
pad, and the band buffer only delays the data further. The denser straps
bring the lane's drop to 0.546% against 0.6% with a clean route. The
assertions fired only before the reset had reached the registered reset that
enabled them, which is not a fault of the design. The two faults below
remain. The fix of T1 is in the specification and the interface, and the
fix of T2 in the constraints of both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium, input stalls within the stated rate
     - A lane maps every symbol in 1207 cycles whatever its data count, but
       the specification (section Input order) still allows a carrier one
       beat in two in CDD and one in four in SFBC over long windows, and the
       interface repeats the SFBC rate beside the new rule. A CDD cell RS
       symbol (D = 800, 400 beats) sent at one beat in two arrives in 800
       cycles and leaves about 135 beats waiting, nearly all of the lane's
       input FIFO and layer buffer (140 beats), so ``s_axis_tready`` falls
       early in the next symbol. At D = 1200 the shortfall of 7 cycles a
       symbol fills the same buffering after about 40 symbols.
     - State the long-window limit once, as one symbol per carrier in 1207
       cycles in either mode, and remove the rates of one beat in two and
       one in four from both documents. The rule of 16 in 32 beats stays
       for short windows.
     - bench run ``first_flag`` (symbol rate bound of 1207 cycles)
   * - T2
     - medium, margin not checked
     - The shift constraints of both levels hold ``scan_en`` at 1 by case
       analysis, as the functional ones hold it at 0, so no mode times the
       ``scan_en`` tree into the scan flops and clock gates. The lane's
       timing view, written in functional mode, has no arc at its
       ``scan_en`` pin, and the top's 200 ps budget for the port is never
       checked. At the first top placement the tree reached the lane pins
       600.8 ps late for 943 ps, which leaves about 8.5 ns at 10 ns, but a
       tree of any delay would pass sign-off.
     - Fixed. The shift constraints of both levels give ``scan_en`` an
       input delay (200 ps at the top against each clock, 0 to 2000 ps at
       the lane from the top's arrival), every lane stage repairs with the
       shift scenes loaded, and the lane's timing views carry the
       ``scan_en`` arcs. The frozen lane's one hold miss (-23 ps at FF) was
       repaired by the rebuilt lane.
     - sign-off slack of both levels in mode ``shift``

Closure review
--------------

Before the design was signed off from a clean build, its sign-off records
were read once more against the requirements. Five gaps were found, and a
new testbench scenario found a fault of the RTL. They are listed below with
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium, margin not checked
     - Review item T2: no mode timed the ``scan_en`` trees.
     - As T2.
     - sign-off slack of both levels in mode ``shift``, and
       ``make report-scan-enable``
   * - C2
     - medium, port budget read two ways
     - Flat timing of the top with the lanes' netlists read -4.3 ps of
       output hold on ``m3_axis_tdata`` at FF, where the top's sign-off read
       +49.7 ps, because the flat run's mean clock arrival took in the
       lanes' registers and moved the port reference. Hold at the top was
       +5.9 ps at FF, and flat timing judged only paths between registers.
     - The port reference is the register of the top nearest the mean
       arrival of the top's own registers (specification, section Port
       timing reference). The hand-off SDC names its pin, and the flat run
       reads that SDC and judges input and output paths too. The top keeps
       20 ps of hold in hand at the tree and 15 ps after extraction.
     - ``make check-flat`` (four runs) and ``make check-flat-fails``
   * - C3
     - medium, figure may be optimistic
     - The top's static analysis draws each lane's current at three points
       of each M7 strap and the lane's holds its M7 straps at the supply,
       so the drop along a strap between the top's M8 crossings is counted
       at neither level.
     - Derived in the specification (section Power, Drop along the lane
       supply straps): at most 0.168% on VDD and 0.247% on VSS with the
       lane's real load, which brings the top to 0.818% and 1.211% against
       its 1.4%. The grid is kept.
     - derivation; sign-off ``ir`` of both levels
   * - C4
     - low, test gaps
     - Eight mutants survived the last sign-off runs (three in the lane,
       five at the top).
     - Each was traced through the RTL (``tb/README.rst``, section
       Mutants). One of them led to C6. No test was weakened and the
       design was not changed to remove any.
     - sign-off ``mutants`` of both levels
   * - C5
     - medium, check on the wrong netlist
     - CI proved only the synthesized lane equal to the RTL, not the last
       netlist of its flow, which carries scan flops, port buffers and
       repairs.
     - ``make eq-lane-placed`` writes the placed lane's netlist and proves
       it equal to the RTL at ``scan_en`` = 0, in CI.
     - ``make ci``
   * - C6
     - high, wrong configuration after both resets
     - Both resets, with the APB reset's first ``apb_clk`` edge two to four
       ``core_clk`` edges after the core reset's release: the core took its
       reload copy while the request was still high at its synchronizer and
       kept it, and every carrier's next symbol used the set committed
       before the resets instead of the reset configuration (six grid
       mismatches in bench run ``resets``).
     - ``prm_cfg_cdc`` now copies into a holding register, takes no copy
       while the APB domain is in reset, and keeps the copy only if the
       request is still high three ``core_clk`` periods later, and the
       register file clears its committed set at the edge at which the
       request falls, as the specification (section Configuration
       transfer) describes.
     - bench run ``resets``

Metal-only changes
------------------

A review of release 1.0 found no spare cells and no metal-programmable
revision, so no metal-only fix could be made or told apart by software. The
plan of release 1.1 (specification, section Metal-only changes, and the
interface document's REVISION and STATUS) was then reviewed by working cases
through the requirements, the specification and the interface document
alone. Twelve findings were made, M1 to M12. Each was checked against the
plan, and the specification carries the fixes. Where a finding rested on a
reading that the RTL does not share, that is said.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high as read, none in the RTL
     - If the refusal that drives ``apb_pslverr`` were decided at the end of
       the setup phase and COMMIT_REFUSED in the access phase, a PENDING
       that changes at the edge between them would give an error without
       the bit, or the bit without an error.
     - Both come from PENDING in the access phase (the held write flag and
       PENDING drive ``apb_pslverr`` there), and the interface document now
       names that cycle for the refusal, the reload after a core reset
       included. The specification states that the bit and the error
       response always agree.
     - bench of metal revision 1 (refused commits while pending and during
       the reload), equivalence of the metal variant
   * - M2
     - medium, change cannot be made
     - A free spare was one whose inputs are all tied and output open, which
       no flip-flop can be, since its clock pin is on the tree. Nearest by
       distance alone could also pick the ``core_clk`` flop for an APB
       register.
     - A free flip-flop has D tied. It is chosen by its clock, traced from
       its clock pin to the port. The floorplan checks fail a spare flop on
       another clock than its island's.
     - floorplan checks of both levels, the metal change's log
   * - M3
     - medium, margin
     - The reach of 40 um solved to 39.3 um, and it counted neither the
       slew that the added wire gives the spare's input, nor a xp33 driver
       on the tapped net, nor the kit update's heavier wires. At 38.4 um a
       change costs about 119 ps with x1 drivers and about 250 ps with xp33.
     - The reach is 39 um and serves as the spacing rule. The specification
       gives the real costs and requires a change to find them in the slack
       of the paths it joins, which the sign-off of the changed layout
       reads from extracted wires.
     - floorplan checks (farthest cell 38.6 um in the lane), sign-off of the
       metal variant
   * - M4
     - medium, check
     - A kind held once could sit up to 2.7 um from the island's centre, so
       a check to the centre would pass a cell that lies beyond the reach.
     - The checks measure to each spare cell of each kind, not to the
       island's centre.
     - floorplan checks of both levels
   * - M5
     - medium, limit at risk
     - The lane's islands take 57.9 um2, 0.22 points, which brings the
       kit-update ECO from 52.70% to about 52.92% against 53.00%.
     - Measured on the ECO of the new base before the islands were kept:
       52.78% in run eco-lane-5, inside the window.
     - ``make check-eco-util-lane``
   * - M6
     - medium, target cannot be met
     - The target that only spares and tie cells change their connections
       cannot hold, since the D pins of ``error_held`` and
       ``apb_prdata[2:0]`` must move to the new logic.
     - The target names those D pins too.
     - the metal change's record of changed cells and nets
   * - M7
     - medium, target cannot be met
     - The router also moves wires of neighbouring nets and of the clock
       tree, so the rerouted nets are more than those whose pins changed,
       and ``core_clk`` arrivals may move.
     - The target is that every rerouted net is listed, and every mode is
       timed again with the clock arrivals at the lanes.
     - sign-off of the metal variant, flat timing of the metal top
   * - M8
     - medium, full scan
     - A spare flip-flop outside the chains, with SE and SI tied, becomes an
       unscanned functional register when a change takes it into use.
     - Spare flip-flops are created before the chains are stitched, with D
       tied and SE on the nearest flop's scan enable, and the chains take
       them in. The register of metal revision 1 is then already in chain
       51.
     - floorplan checks (every scan flop in a chain), scan shift of the
       metal top
   * - M9
     - medium, ambiguous start
     - The start of metal revision 1 was not named; the base top still
       holds the cells that the kit update withdraws.
     - The change is made on the routed base top, the database that would
       be taped out, at the kit's own corners, and is independent of the
       kit-update ECO, whose netlists alone are held free of those cells.
     - sign-off of the metal variant
   * - M10
     - low, wording
     - The reason why the kit-update ECO leaves the spares alone did not
       cover the flip-flops, which are not dont_touch.
     - The ECO's area recovery passes over every flip-flop and spare, and
       the floorplan checks fail a spare of another cell or Vt.
     - floorplan checks, ``make check-eco-util-lane``
   * - M11
     - low, specification gap
     - The read data of a STATUS write, and a COMMIT refused during the
       reload, were not stated.
     - A STATUS write returns the value from before the write, and a COMMIT
       refused during the reload sets the bit.
     - bench of metal revision 1
   * - M12
     - low, naming
     - The name of the flip-flop taken into use was not stated.
     - It keeps its spare name, and the change's record maps it to
       ``commit_refused``.
     - the metal change's record

Power recovery
--------------

The plan of release 1.2 (specification, section Clock gating and power
recovery) was reviewed by working cases through the requirements, the
specification and the interface document alone. The review found no fault
that changes the function. Its five findings are below, and the
specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium, margin
     - The recovery gave every path's slack above 30 ps to smaller or
       slower cells. A path at 150 ps that a metal-only change joins with
       the farthest spare (about 119 ps) keeps +31 ps today and would drop
       to about -89 ps after the recovery. The kit update's heavier wires
       would also push recovered paths back under zero, and the ECO would
       undo the recovery towards a lower Vt.
     - The recovery keeps 120 ps in hand and raises the paths below it
       where it can. The flow's excluded cells, every xp size among them,
       stay excluded, so no INVxp33 is added.
     - the count of endpoints below 120 ps before and after the recovery
       (runs/power_recovery.rst), sign-off of the kit-update ECO and of
       metal revision 1
   * - P2
     - low, stale count
     - The table counted the rotator's registers at a coefficient width of
       14 bits, while the lane is built at 16, so 56 coefficient bits
       are 64 in the netlist.
     - The counts are taken from the routed netlist.
     - ``make report-power`` on the release 1.2 sign-off
   * - P3
     - low, scope
     - Metal revision 1 was defined on the base top of release 1.1, whose
       387.9 mW cannot meet the 329.7 mW goal of the metal variant.
     - Metal revision 1 is made on the base top of the current release, and
       release 1.2 makes it again from the same patch.
     - sign-off of the metal variant with its power goal
   * - P4
     - low, timing reading
     - The table named ``p_valid`` as the enable of the product stage
       without saying whose valid it is. Read as the stage's own output
       valid, the first product after a gap would be taken one cycle late.
     - The table says that each enable is the valid of the data that the
       group takes in that cycle.
     - bench (every RE compared), ``make test-gate-enables``
   * - P5
     - low, wording
     - The section Clocks and scan still said that the SRAM clock pins hang
       on the register tree.
     - It says that each hangs on a gate of its own.
     - not applicable

The cases that the review was asked to take held as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Result
     - Covered by
   * - a gated group under a synchronous reset
     - A gate inserted by synthesis is opened by the reset, which takes
       effect four edges after assertion, within the six periods of the
       derivation and the 64 required. The groups gated in this release
       have no reset, and their enables are reset registers on the free
       clock.
     - equivalence of every netlist, bench resets runs,
       ``make test-gate-enables`` (resets run)
   * - valid data in the first cycle after a gate opens
     - The enable is high in the cycle before the edge at which the group
       loads, and the gate's latch passes it while the clock is low, so the
       first edge reaches the group. An SRAM gets its first edge at the
       edge that samples its chip enable.
     - bench, ``make test-gate-enables``
   * - back-to-back symbols, two carriers interleaved
     - The valids stay high across symbols. Carriers go to different lanes,
       and no gate closes on data still needed.
     - bench workload and carrier-sequential runs
   * - shift and capture
     - ``scan_en`` opens every gate in shift. The SRAMs, outside the
       chains, run random accesses in shift as in release 1.1, which the
       core reset clears.
     - scan shift through every chain, sign-off in mode ``shift``
   * - heavier wires on the enable paths
     - The longest macro gate enable costs about 430 ps with the update,
       within about 770 ps.
     - sign-off of the kit-update ECO

Speed grade
-----------

The plan of the 1.20 GHz grade (specification, section Speed grades) was
reviewed by working cases through the requirements, the specification and
the interface document alone. The review found no fault that changes the
function. Its findings are below, with the cases it was asked to take, and
the specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - none, grid read
     - From the farthest bank, 833 - 30 - 240 - 13 ps leaves 550 ps, less
       up to 22 ps of OCV on the 221 ps of the lane's clock that the north
       gate and the output register do not share, and 451 ps for 250 um of
       wire with the heavier kit and its derate. 76 ps remain for the
       6:1 select, two gate levels at SS.
     - The budget names the clock OCV.
     - sign-off setup at SS of the fast lane, and the class grid read in
       the speed grade record
   * - G2
     - medium, margin
     - The plan put a gate's clock 20 to 50 ps ahead of its registers, but
       the gate's own delay counts as well, 70 to 100 ps at SS. The gates
       that synthesis inserts take a register's load condition, which is
       logic. A condition settling 700 ps after the edge meets a D pin
       with +90 ps but misses such a gate by about 10 ps.
     - The plan gives 70 to 100 ps and says that inserted gates take load
       conditions. Sign-off times every enable as a gating check.
     - sign-off slack at SS of both fast designs, and the class gate
       enables after routing in the speed grade record
   * - G3
     - none, top-to-lane hold
     - With the lane pin advanced by its SS insertion delay (221.3 ps),
       the lanes lag the top's mean by 221.3 x (0.662 - 0.588) = 16 ps at
       FF, 20 to 32 ps as measured. Hold then needs about 77 ps of data
       path at FF, against about 88 ps for a registered hop, and the
       shortest paths fit their pads.
     - The plan says that the tree takes the insertion delay at SS.
     - flat timing at FF, the class top to lane of the hold buffers
   * - G4
     - low, wrong figure
     - The rule that gives an external delay no credit for the shared
       clock path holds for setup too, so the input has about 315 ps and
       not 378 ps from the pin to the skid, after 10% of the tree. Hold at
       FF with a minimum of 0 needs about 41 ps over the data path.
     - The plan gives 315 ps and derives the hold pad.
     - sign-off port setup and hold of ``s_axis_*`` and
       ``mN_axis_tready``, the class input ports of the hold buffers
   * - G5
     - none, crossings
     - The crossing keeps one core period, now 833 ps, and the copy comes
       two periods after the first edge that can catch the request. 64
       periods of ``core_rst_n`` are 53.3 ns against the 50 ns needed.
     - none
     - bench at 833 ps (resets run)
   * - G6
     - low, undefined
     - The plan's walk of the tree did not say how it passes a clock gate,
       the chain check in CI runs before the new order, and a first stage
       of a synchronizer could drive the next flop's scan input.
     - The walk passes every gate and buffer to the registers behind it.
       The scan shift test runs on the routed netlists of both levels.
       Each chain keeps its last flop, so no chain ends on a first stage,
       and a first stage drives a scan input as in the base grade.
     - scan shift through every chain of the routed fast lane and top,
       sign-off crossings
   * - G7
     - medium, no budget
     - The plan gave no power budget. If the per-macro figures scaled with
       the clock, the lane would reach 29.4 mW against 28.3 mW.
     - The planned macro figures (15.8 mW a lane) stay fixed, and the
       rest scales with the clock. The plan gives the budget.
     - sign-off power goals of both fast designs
   * - G8
     - medium, margin
     - A metal-only change at the farthest point of a lane costs about
       129 ps on the heavier wires, above the 120 ps that the recovery
       keeps in hand, and more where an xp cell drives the net.
     - The recovery keeps 120 ps and changed no cell of the fast lane at
       833 ps. A metal-only change of the fast grade is listed as open.
     - the count of endpoints below 120 ps in the lane's stage log
   * - G9
     - medium, risk
     - Hold repaired only on extracted wires puts every buffer in after
       routing, in a strip whose wires are scarce, and the router may move
       clock wires after the repair aimed at port skew.
     - The stage fails unless its detailed route is clean, and sign-off
       times skew and slew after the last repair.
     - the ECO stage's route report, sign-off clocks and slack of the fast
       top
   * - G10
     - medium, no budget
     - The ECO lane was at 52.96% on the same cells, and the fast lane adds
       hold padding at a shorter period, with 26 um2 left below 53%.
     - The lane of the fast grade may use the kit's xp sizes, which give
       52.27% on the routed lane.
     - utilization of the routed fast lane (``make GRADE=fast
       check-util-lane``)
   * - G11
     - low, undecided
     - ``s_axis_tready`` and every ``mN_axis_tvalid`` are gated by the
       core reset synchronizer's output, which may lie far from the pins
       of lane 5.
     - none in the plan
     - sign-off output setup at SS of the fast top
   * - G12
     - low, undefined
     - The interface gave ``core_clk`` at 943 ps only, and the plan did
       not list the hold corners or the checks run on each grade.
     - The interface gives both periods. Hold is checked at SS, TT and FF
       by sign-off in both modes, and the plan lists the checks.
     - sign-off of both fast configurations

MBSFN parity and the set of a waiting first beat
------------------------------------------------

Two faults of the top were found at its ports after release 1.3, and the
change that mends them was then reviewed by working cases through it
against the specification and the interface document. P1 and P2 are the
faults, P3 and P4 the review's results.

.. list-table::
   :header-rows: 1
   :widths: 5 14 33 30 18

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high, wrong REs on the air
     - Carrier 2 with MBSFN_ID 221 in SFBC, one symbol with tags symbol
       10, subframe 7, mbsfn 1. The beat of k = 0 carried a data RE, port
       0 (26, -113), where TS 36.211 section 6.10.2.2 puts the MBSFN RS,
       port 0 r(30) (-5793, -5793). Rule 1 of the reserved positions had
       the reverse parity, so a receiver took its MBSFN channel estimate
       from data REs.
     - The MBSFN RS lies on even k in symbols 2 and 10 and on odd k in
       symbol 6 (k = 2m for l other than 0, 2m + 1 for l = 0). The
       generator, the model and its equalization self-test follow it.
     - bench runs ``mbsfn``, ``sequential`` and ``first_flag``, and the
       model's self-test
   * - P2
     - high, wrong REs on the air
     - Set A committed, six one-beat symbols on carrier 1 back to back, set
       B committed at core cycle 2745. The fifth symbol, accepted at cycle
       942, waited at the head of the input skid for a record credit until
       about cycle 3350, took its record then, and left with set B.
     - Each skid entry keeps its carrier's set from the cycle after its
       acceptance, and the start record takes that copy (specification,
       section Configuration transfer).
     - ``make test-commit-hold`` and ``make test-commit-hold-fails``
   * - P3
     - none
     - The review held that the standard gives k = 2m + 1 for l other than
       0, so that the MBSFN RS of symbols 2 and 10 would be on odd k. It
       worked from memory, without the standard.
     - None. The standard's equation for 15 kHz is k = 2m for l other than
       0 and k = 2m + 1 for l = 0, with l = 2 in the even slot and l = 0
       and 4 in the odd slot, which rule 1 follows. No check of the project
       is independent of this reading, since the model's self-test builds
       its receiver from the same rule.
     - none
   * - P4
     - none
     - Every transition of the two-entry skid (empty, head only, both;
       head leaving or waiting; a beat taken or not), a commit in every
       cycle, and a core reset in every state. The review ran the new and
       the earlier distributor side by side for 11 seeds of 400,000 cycles
       with random credit stalls and found no record with another set, no
       mixture of sets, no unknown control output and no difference at the
       ports other than the set.
     - None needed.
     - the review's own bench, outside the project
