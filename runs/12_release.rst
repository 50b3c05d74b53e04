.. ----------------------------------------------------------------------
.. 12_release.rst    Release run with the trial of the hand-off views
.. ----------------------------------------------------------------------

==================================
Runs 27 to 29: release 1.2
==================================

Run 28 is release 1.2. It ran on a clean checkout of commit 7515a27 with an
empty build folder, on 15 cores, as the following steps, one after the
other. Each passed.

=====================================================  ============
Step                                                   Time
=====================================================  ============
make signoff SIGNOFF_FLAGS=--release                   41 min 11 s
make handoff                                           10 min 25 s
make handoff-trial                                     56 s
make handoff-trial-bad                                 40 s
make handoff-trial-layout-bad                          5 s
make handoff-trial-drivers                             12 s
make pictures trial-pictures                           37 s
make check-abstract                                    9 s
=====================================================  ============

The hand-off step includes sign-off's extraction of each build
(``signoff run --only parasitics``, about 2 min each). Run 27 ran the same
steps on a clean checkout of commit 68eaf0c. Its drivers step failed on its
own recipe, which judged every variant by the 1 ps bar, and was fixed in
commit 51cfbd5; every other step of run 27 gave the figures of run 28.

1. Sign-off and the builds
==========================

The verdict lines read:

.. code-block:: text

   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psd_top_recovery: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three reports carry the release flag. Against the reports of run 26
(release 1.1, commit 7bb7280), every entry is equal except the check times,
the bench's simulation time and the hash of each GDS.

The builds are those of release 1.1. The clean build of run 26 and the
builds of this run were compared file by file: ``1_synth.v``,
``6_route.odb`` and ``6_final.odb``, ``.def``, ``.v`` and ``.spef`` of the
frozen and recovery builds, and ``6_final.odb``, ``.def``, ``.v`` and
``.spef`` of the ECO build, are equal. The GDS files differ only in the
dates of their library and structure headers; read record by record with
those dates left out, they are equal.

2. Hand-off views
=================

``make handoff`` wrote and read back the views of the three builds. Sign-off's
three extractions of each build were equal, so each build carries one SPEF.
The check step reported for the recovery build:

.. code-block:: text

   handoff: psd_top.lef          880610 bytes   1772 signal pins  VDD VSS
   handoff: psd_top_func_SS.lib  4818456 bytes   1772 pins   3522 arcs
   handoff: psd_top_func_SS.sdc     9560 bytes  read back at its corner without warnings
   handoff: psd_top_shift_FF.lib 4807824 bytes   1772 pins   3522 arcs
   handoff: psd_top_shift_FF.sdc    9480 bytes  read back at its corner without warnings

Two runs of the hand-off (runs 27 and 28) wrote the same models and
constraint files, byte for byte. The SPEF and GDS files differ only in
their dates.

3. Timing models against flat timing
====================================

All 18 comparisons of each build met the bars (model at most 1 ps
optimistic and at most 5 ps pessimistic at every pin), with 3,510 checks
compared and 34 without timing by rule in each. The following table gives
each build, mode, corner and interface: the pins compared, the worst
difference of model slack less flat slack in each direction, and its pin
and check. It is written by ``scripts/timing_table.py`` from the rows of
the comparison.

========  =====  ======  =========  ====  ==========  ======================  ===========  =======================
Build     Mode   Corner  Interface  Pins  Optimistic  Pin                     Pessimistic  Pin
========  =====  ======  =========  ====  ==========  ======================  ===========  =======================
frozen    func   SS      apb        79    +0.54       apb_prdata[13] hold     -2.59        apb_paddr[11] hold
frozen    func   SS      egress     288   +0.31       m_idx_tready hold       -0.26        m_bev_tdata[46] hold
frozen    func   SS      ingress    284   +0.36       s_pil_tuser[24] hold    -0.12        s_pil_tready hold
frozen    func   SS      mesh       1088  +0.40       mesh_in_data[242] hold  -0.35        mesh_out_data[161] hold
frozen    func   SS      scan       16    +0.54       scan_out[7] hold        -0.27        scan_out[7] setup
frozen    func   TT      apb        79    +0.26       apb_pwdata[1] setup     -0.21        apb_pready setup
frozen    func   TT      egress     288   +0.30       m_idx_tready hold       -0.29        m_bev_tdata[169] setup
frozen    func   TT      ingress    284   +0.34       s_pil_tuser[24] hold    -0.27        s_pil_tready hold
frozen    func   TT      mesh       1088  +0.38       mesh_in_ctrl[29] hold   -0.52        mesh_out_data[272] hold
frozen    func   TT      scan       16    +0.33       scan_in[6] hold         -0.19        scan_out[0] setup
frozen    func   FF      apb        79    +0.12       apb_pwdata[11] setup    -1.53        apb_paddr[4] hold
frozen    func   FF      egress     288   +0.31       m_bev_tready hold       -0.30        m_bev_tdata[30] hold
frozen    func   FF      ingress    284   +0.36       s_pil_tuser[24] hold    -0.25        s_pil_tlast setup
frozen    func   FF      mesh       1088  +0.41       mesh_in_data[242] hold  -0.38        mesh_out_data[246] hold
frozen    func   FF      scan       16    +0.37       scan_in[6] hold         -0.24        scan_out[6] hold
frozen    shift  SS      apb        79    +0.54       apb_prdata[13] hold     -2.58        apb_paddr[10] hold
frozen    shift  SS      egress     288   +0.31       m_idx_tready hold       -0.26        m_bev_tdata[46] hold
frozen    shift  SS      ingress    284   +0.36       s_pil_tuser[24] hold    -0.12        s_pil_tready hold
frozen    shift  SS      mesh       1088  +0.40       mesh_in_data[242] hold  -0.35        mesh_out_data[161] hold
frozen    shift  SS      scan       16    +0.54       scan_out[7] hold        -0.27        scan_out[7] setup
frozen    shift  TT      apb        79    +0.26       apb_pwdata[1] setup     -0.15        apb_pready setup
frozen    shift  TT      egress     288   +0.30       m_idx_tready hold       -0.29        m_bev_tdata[169] setup
frozen    shift  TT      ingress    284   +0.34       s_pil_tuser[24] hold    -0.27        s_pil_tready hold
frozen    shift  TT      mesh       1088  +0.38       mesh_in_ctrl[29] hold   -0.52        mesh_out_data[272] hold
frozen    shift  TT      scan       16    +0.33       scan_in[6] hold         -0.19        scan_out[0] setup
frozen    shift  FF      apb        79    +0.12       apb_pwdata[11] setup    -1.53        apb_paddr[4] hold
frozen    shift  FF      egress     288   +0.31       m_bev_tready hold       -0.30        m_bev_tdata[30] hold
frozen    shift  FF      ingress    284   +0.36       s_pil_tuser[24] hold    -0.25        s_pil_tlast setup
frozen    shift  FF      mesh       1088  +0.41       mesh_in_data[242] hold  -0.38        mesh_out_data[246] hold
frozen    shift  FF      scan       16    +0.37       scan_in[6] hold         -0.24        scan_out[6] hold
eco       func   SS      apb        79    +0.54       apb_prdata[6] hold      -2.25        apb_paddr[10] hold
eco       func   SS      egress     288   +0.32       m_idx_tready hold       -0.27        m_bev_tdata[46] hold
eco       func   SS      ingress    284   +0.36       s_pil_tvalid hold       -0.14        s_pil_tready hold
eco       func   SS      mesh       1088  +0.42       mesh_in_data[242] hold  -0.36        mesh_out_data[228] hold
eco       func   SS      scan       16    +0.53       scan_out[7] hold        -0.28        scan_out[7] setup
eco       func   TT      apb        79    +0.26       apb_pwdata[15] setup    -0.21        apb_pready setup
eco       func   TT      egress     288   +0.31       m_idx_tready hold       -0.29        m_bev_tdata[174] setup
eco       func   TT      ingress    284   +0.35       s_pil_tlast hold        -0.27        s_pil_tready hold
eco       func   TT      mesh       1088  +0.40       mesh_in_data[242] hold  -0.53        mesh_out_data[272] hold
eco       func   TT      scan       16    +0.33       scan_in[6] hold         -0.19        scan_out[0] setup
eco       func   FF      apb        79    +0.12       apb_pwdata[0] setup     -1.35        apb_paddr[6] hold
eco       func   FF      egress     288   +0.32       m_idx_tready hold       -0.30        m_bev_tdata[78] hold
eco       func   FF      ingress    284   +0.36       s_pil_tuser[24] hold    -0.26        s_pil_tvalid setup
eco       func   FF      mesh       1088  +0.43       mesh_in_data[242] hold  -0.38        mesh_out_data[246] hold
eco       func   FF      scan       16    +0.37       scan_in[6] hold         -0.24        scan_in[6] setup
eco       shift  SS      apb        79    +0.54       apb_prdata[6] hold      -2.25        apb_paddr[10] hold
eco       shift  SS      egress     288   +0.32       m_idx_tready hold       -0.27        m_bev_tdata[46] hold
eco       shift  SS      ingress    284   +0.36       s_pil_tvalid hold       -0.14        s_pil_tready hold
eco       shift  SS      mesh       1088  +0.42       mesh_in_data[242] hold  -0.36        mesh_out_data[228] hold
eco       shift  SS      scan       16    +0.53       scan_out[7] hold        -0.28        scan_out[7] setup
eco       shift  TT      apb        79    +0.26       apb_pwdata[15] setup    -0.15        apb_pready setup
eco       shift  TT      egress     288   +0.31       m_idx_tready hold       -0.29        m_bev_tdata[174] setup
eco       shift  TT      ingress    284   +0.35       s_pil_tlast hold        -0.27        s_pil_tready hold
eco       shift  TT      mesh       1088  +0.40       mesh_in_data[242] hold  -0.53        mesh_out_data[272] hold
eco       shift  TT      scan       16    +0.33       scan_in[6] hold         -0.19        scan_out[5] setup
eco       shift  FF      apb        79    +0.12       apb_pwdata[0] setup     -1.35        apb_paddr[6] hold
eco       shift  FF      egress     288   +0.32       m_idx_tready hold       -0.30        m_bev_tdata[78] hold
eco       shift  FF      ingress    284   +0.36       s_pil_tuser[24] hold    -0.26        s_pil_tvalid setup
eco       shift  FF      mesh       1088  +0.43       mesh_in_data[242] hold  -0.38        mesh_out_data[246] hold
eco       shift  FF      scan       16    +0.37       scan_in[6] hold         -0.24        scan_in[6] setup
recovery  func   SS      apb        79    +0.56       apb_prdata[15] hold     -3.19        apb_paddr[4] hold
recovery  func   SS      egress     288   +0.56       m_idx_tready hold       -0.63        m_bev_tdata[44] hold
recovery  func   SS      ingress    284   +0.60       s_pil_tlast hold        -0.40        s_pil_tready hold
recovery  func   SS      mesh       1088  +0.41       mesh_in_data[202] hold  -0.39        mesh_out_data[381] hold
recovery  func   SS      scan       16    +0.61       scan_in[3] hold         -0.57        scan_out[5] hold
recovery  func   TT      apb        79    +0.30       apb_pwdata[22] setup    -0.95        apb_paddr[6] hold
recovery  func   TT      egress     288   +0.62       m_bev_tready hold       -0.86        m_bev_tdata[174] hold
recovery  func   TT      ingress    284   +0.65       s_pil_tlast hold        -0.85        s_pil_tready hold
recovery  func   TT      mesh       1088  +0.38       mesh_in_data[202] hold  -0.41        mesh_out_data[250] hold
recovery  func   TT      scan       16    +0.66       scan_in[4] hold         -0.84        scan_out[3] hold
recovery  func   FF      apb        79    +0.16       apb_pwdata[10] setup    -2.01        apb_paddr[6] hold
recovery  func   FF      egress     288   +0.58       m_bev_tready hold       -0.82        m_bev_tdata[44] hold
recovery  func   FF      ingress    284   +0.61       s_pil_tlast hold        -0.60        s_pil_tready hold
recovery  func   FF      mesh       1088  +0.41       mesh_in_data[300] hold  -0.40        mesh_out_data[279] hold
recovery  func   FF      scan       16    +0.63       scan_in[4] hold         -0.82        scan_out[5] hold
recovery  shift  SS      apb        79    +0.56       apb_prdata[15] hold     -3.19        apb_paddr[4] hold
recovery  shift  SS      egress     288   +0.56       m_idx_tready hold       -0.63        m_bev_tdata[44] hold
recovery  shift  SS      ingress    284   +0.60       s_pil_tlast hold        -0.40        s_pil_tready hold
recovery  shift  SS      mesh       1088  +0.41       mesh_in_data[202] hold  -0.39        mesh_out_data[381] hold
recovery  shift  SS      scan       16    +0.61       scan_in[3] hold         -0.57        scan_out[5] hold
recovery  shift  TT      apb        79    +0.30       apb_pwdata[22] setup    -0.95        apb_paddr[6] hold
recovery  shift  TT      egress     288   +0.62       m_bev_tready hold       -0.86        m_bev_tdata[174] hold
recovery  shift  TT      ingress    284   +0.65       s_pil_tlast hold        -0.85        s_pil_tready hold
recovery  shift  TT      mesh       1088  +0.38       mesh_in_data[202] hold  -0.41        mesh_out_data[250] hold
recovery  shift  TT      scan       16    +0.66       scan_in[4] hold         -0.84        scan_out[3] hold
recovery  shift  FF      apb        79    +0.16       apb_pwdata[10] setup    -2.01        apb_paddr[6] hold
recovery  shift  FF      egress     288   +0.58       m_bev_tready hold       -0.82        m_bev_tdata[44] hold
recovery  shift  FF      ingress    284   +0.61       s_pil_tlast hold        -0.60        s_pil_tready hold
recovery  shift  FF      mesh       1088  +0.41       mesh_in_data[300] hold  -0.40        mesh_out_data[279] hold
recovery  shift  FF      scan       16    +0.63       scan_in[4] hold         -0.82        scan_out[5] hold
========  =====  ======  =========  ====  ==========  ======================  ===========  =======================

In every flat session the block's own exceptions applied without a warning
and no path inside the block missed; the worst hold inside the block at FF
was 3.96 ps (frozen), 5.36 ps (ECO) and 4.55 ps (recovery).

The spoiled cases were refused:

.. code-block:: text

   compare_timing: FAIL s_pil_tdata[4] hold: model 45.99 ps, flat 35.42 ps, optimistic by 10.57 ps
   compare_timing: FAIL apb_pready setup: model 4595.36 ps, flat 4602.75 ps, pessimistic by 7.39 ps
   compare_timing: the two sessions hold different pins, first s_pil_tdata[9] (1 in all)

The first is the recovery build's FF model with one hold arc moved by 10 ps,
the second a top that derates the model a second time, the third a model
session with one pin left out. Other clock drivers met their own optimistic
margins on the recovery build: BUFx4 at most 5.26 ps (margin 6 ps), BUFx8
at most 2.00 ps (2.5 ps), and a BUFx12f behind 60 ohm and 12 fF at most
1.63 ps (2 ps), each at SS.

On the recovery build of this run, the flat session was repeated with the
flow's own extraction in place of sign-off's. The port slacks differed by
up to 15.15 ps at SS (``m_bev_tdata`` setup) and 7.97 ps at FF.

4. Abstract in a top
====================

The trial layout gave the same report for the three builds:

.. code-block:: text

   trial: ports       PASS  1772 of 1772 ports placed with their block pin's layer and span
   trial: overflow    PASS  0, Total 1280813 41188 3.22% 0 / 0 / 0
   trial: violations  PASS  0 at the router's last iteration, 0 in route_drc.rpt
   trial: drc         PASS  0 violations of the whole top in drc.rpt
   trial: routed      PASS  1772 of 1772 nets routed in one piece from port to block pin
   trial: reached     PASS  1772 of 1772 block pins touched by their net's wire from the port
   trial: bends       PASS  81 of 81 APB nets change layer in the margin, 320 vias in all
   trial: over_block  PASS  0 top shapes of 0 nets on M1 to M7 over the block beyond its pins
   trial: VDD         PASS  1 piece, M9 pin shapes 28 of 28, M8 straps 82 of 82, landings 6381 of 6381
   trial: VSS         PASS  1 piece, M9 pin shapes 28 of 28, M8 straps 82 of 82, landings 6383 of 6383

Each fault of ``make handoff-trial-layout-bad`` failed its own bars (ports;
VDD; violations and drc; overflow; routed and reached; over_block and drc;
over_block for the abstract without obstructions), and the block at a
margin of 12.50 um stopped the router with no access point for 1,914 pins.

The abstract check passed on every build (1,774 pins, 14,756 rectangles,
each equal to a GDS shape) and refused the copy with ``apb_paddr[0]`` moved:

.. code-block:: text

   FAIL   pin apb_paddr[0] M7 RECT 4.616 148.7 4.648 148.77: no shape on 70/251 holds it; the GDS has apb_paddr[0] at (4.416 148.7 4.448 148.77)

.. image:: trial_top.png

5. Run 29: a chain joined through the top
=========================================

Run 29 is ``make handoff-trial-loop`` at commit 4e53328, in the checkout of
run 28 brought up to that commit, on its builds and views. The trial top
drives ``scan_in[1]`` from ``scan_out[0]`` through a top buffer, and the
recovery build is timed flat and with its shift model at SS and FF. The
model was optimistic by no more than 1 ps at any pin, and on the joined
path it read:

=======  ===========  ===========  ==========
Corner   Check        Flat (ps)    Model (ps)
=======  ===========  ===========  ==========
SS       setup        9,389.21     9,356.85
SS       hold         243.46       210.85
FF       setup        9,535.56     9,516.63
FF       hold         122.09       103.14
=======  ===========  ===========  ==========

The model reads the path 32.6 ps (SS) and 18.9 ps (FF) pessimistic on hold,
the credit for the clock path that the two ends share inside the block,
which the flat session removes and the model cannot.

6. Not checked
==============

The trial does not time the switching of ``scan_en`` or pulse width and
period at the clock pins, times one chain join only, and does not analyse
the top's own supply drop or the rules of a merged top GDS (integration
notes, section 9).
