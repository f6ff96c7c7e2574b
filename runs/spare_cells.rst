Spare cells and the metal revision (release 1.1 base)
=====================================================

Release 1.1 adds the REVISION register with its tie-cell pairs and spare
islands in both levels (specification, section Metal-only changes). These
runs built the new base from the RTL in the working build folder.

Lane, run lane-route-6
----------------------

The lane's RTL is that of release 1.0. Its placement stage now puts 12
islands of 44 spares and 4 tie cells each over the channel after the first
global placement, and the chains take in the 12 spare flip-flops. The
floorplan check of the placed lane read::

    utilization 51.32% (window 47.0 to 53.0)
    scan chains: 704 704 705 704 704 705 704 705 flops of 5635
    spares: 528 spare cells
    spares: farthest from a flop spare 38.6 um (output1917)
    check_floorplan: passed

The farthest cell from a spare of each kind lies 35.9 to 38.6 um away,
inside the reach of 39 um. ``make lane-check-fails`` turned the NAND spares
of island l5 into NAND2x2 and saw the check fail on the count (``island l5
holds 0 nand2, expected 6``) and on the reach (47.5 um).

The routed lane measures 51.99% (``make check-util-lane``), against 51.97%
in release 1.0, and its sign-off gave SIGNOFF PASS with 28 checks passed:
setup +37.1 ps at SS in functional mode and +6.65 ns in shift, hold +8.5 ps
at FF, IR drop 0.545%. The placed lane's netlist, spares included, was
proved equal to the RTL by ``make eq-lane-placed``.

Top, runs top-route-4 and top-route-5
-------------------------------------

The top's placement stage puts the 16 tie cells of METAL in one row above
the centre of the register file's read, decode and handshake registers
(70 registers, centred at x 232.6 um, y 10.8 um), and 24 islands: 12 along
the strip, 3 around that centre and 9 along the north band. The floorplan
check counted 573 spares and found every cell within 38.0 um of each kind
that its zone needs. ``make top-check-fails`` refused a copy whose island
r1 holds NOR2x2 in place of NOR2x1.

Top-route-4 routed clean, but its sign-off failed one item::

    FAIL  electrical   12 of 13 items passed, 148 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            apb_psel, apb_pwdata[12], apb_pwdata[13], apb_pwdata[9]

The placement stage gave no port buffer to a port whose loads were all
inverters or buffers, on the reading that these were buffers already. With
the new register file, ``apb_psel`` fed two inverters and three data inputs
fed synthesis buffers, which setup repair and the tree stage later folded
into the logic. The stage now skips only a port that drives one held
buffer, which gave 792 port buffers in place of 735. Every other check of
top-route-4 passed, DRC and LVS included.

Top-route-6 is top-route-5 with the METAL tie cells in RVT, since the
project's own RTL simulations load the kit's RVT cell models only. The
clean runs clean-4 and clean-5 built it again DEF for DEF, and its sign-off
in each gave SIGNOFF PASS with 30 checks passed: setup +50.9 ps at SS in
functional mode and +0.52 ns in shift, hold +17.0 ps at FF, output hold
+55.0 ps, IR drop 0.617% (VDD) and 0.967% (VSS), port-register skew 11.3 ps
at SS.

Kit-update ECO on the new base, runs eco-lane-5 and eco-top-5
-------------------------------------------------------------

The ECO ran unchanged on the new base. Its area recovery downsized 6,591
gates (244.9 um2) and left the spares, which are dont_touch, and the
flip-flops as they were. The routed ECO lane measures 52.78%, 0.08 points
higher than on the base of release 1.0 and inside 52% within one point, as
review finding M5 asked to measure. In clean-4 the ECO lane was eco-lane-5
again, DEF for DEF, and the ECO top on top-route-6 is run eco-top-6. Their
sign-offs gave SIGNOFF PASS: the lane with setup +41.4 ps and hold +10.5 ps,
the top with setup +47.7 ps and hold +17.2 ps.
