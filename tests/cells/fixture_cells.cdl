* ---------------------------------------------------------------------------
* fixture_cells.cdl : hand-written cells for the cell-list tests
* ---------------------------------------------------------------------------

* Four-input AND whose NAND stage is drawn in two halves joined by a metal
* strap, with the bottom device drawn drain to the rail and finger A doubled.
.SUBCKT fixture_and4s_1 A B C D VGND VNB VPB VPWR X
*.PININFO A:I B:I C:I D:I VGND:I VNB:I VPB:I VPWR:I X:O
MN0 y A n1 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN1 y A n1 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN2 n1 B n2 VNB nfet_01v8 m=1 w=0.65 l=0.15
rS0 n2 n2s short
MN3 n2s C n3 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN4 VGND D n3 VNB nfet_01v8 m=1 w=0.65 l=0.15
MP0 y A VPWR VPB pfet_01v8_hvt m=1 w=0.42 l=0.15
MP1 y B VPWR VPB pfet_01v8_hvt m=1 w=0.42 l=0.15
MP2 y C VPWR VPB pfet_01v8_hvt m=1 w=0.42 l=0.15
MP3 y D VPWR VPB pfet_01v8_hvt m=1 w=0.42 l=0.15
MN5 X y VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MP5 X y VPWR VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
.ENDS fixture_and4s_1

* Three-input NAND with two fingers per level, the second finger of each
* level drawn reversed.
.SUBCKT fixture_nand3f_1 A B C VGND VNB VPB VPWR Y
*.PININFO A:I B:I C:I VGND:I VNB:I VPB:I VPWR:I Y:O
MN0 Y A m1 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN1 m1 A Y VNB nfet_01v8 m=1 w=0.65 l=0.15
MN2 m1 B m2 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN3 m2 B m1 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN4 m2 C VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MN5 VGND C m2 VNB nfet_01v8 m=1 w=0.65 l=0.15
MP0 Y A VPWR VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
MP1 Y B VPWR VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
MP2 Y C VPWR VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
.ENDS fixture_nand3f_1

* Half adder under other pin names: G = A & B, P = A ^ B.
.SUBCKT fixture_pg_1 A B G P VGND VNB VPB VPWR
*.PININFO A:I B:I G:O P:O VGND:I VNB:I VPB:I VPWR:I
MN0 g A k1 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN1 k1 B VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MP0 g A VPWR VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MP1 g B VPWR VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MN2 G g VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MP2 G g VPWR VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MN3 nb A VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MN4 nb B VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MP3 nb A k2 VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MP4 k2 B VPWR VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MN5 P A k3 VNB nfet_01v8 m=1 w=0.65 l=0.15
MN6 k3 B VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MN7 P nb VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MP5 k4 A VPWR VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MP6 k4 B VPWR VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
MP7 P nb k4 VPB pfet_01v8_hvt m=1 w=1.0 l=0.15
.ENDS fixture_pg_1
