* ---------------------------------------------------------------------------
* fixture_extracted.spice : fixture_and4s_1 layout without its D device
* ---------------------------------------------------------------------------

.subckt fixture_and4s_1 A B C D VGND VNB VPB VPWR X
X0 y A a_1# VNB sky130_fd_pr__nfet_01v8 w=0.65 l=0.15
X1 a_1# B a_2# VNB sky130_fd_pr__nfet_01v8 w=0.65 l=0.15
X2 a_2# C VGND VNB sky130_fd_pr__nfet_01v8 w=0.65 l=0.15
X3 y A VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=0.42 l=0.15
X4 y B VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=0.42 l=0.15
X5 y C VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=0.42 l=0.15
X6 y D VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=0.42 l=0.15
X7 X y VGND VNB sky130_fd_pr__nfet_01v8 w=0.65 l=0.15
X8 X y VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=1.0 l=0.15
.ends
