# Cell of the patch, the spare that stands in for it, and each input of the spare with the
# cell's pin that drives it, or 0 or 1 for a tie cell. Two inputs on one pin are joined.

# INVERTERS
INVx1    INVx3      A=A
INVx1    NOR2x1     A=A B=0
INVx1    NAND2x1    A=A B=A
INVx1    NOR2x1     A=A B=A
INVx1    XNOR2x1    A=A B=0
INVx1    AOI21x1    A1=0 A2=0 B=A
INVx1    AOI22x1    A1=0 A2=0 B1=A B2=A
INVx1    OAI21x1    A1=A A2=0 B=A
INVx1    NAND2x1    A=A B=1
INVx1    XOR2x1     A=A B=1
INVx3    INVx1      A=A
INVx3    NOR2x1     A=A B=0
INVx3    NAND2x1    A=A B=A
INVx3    NOR2x1     A=A B=A
INVx3    XNOR2x1    A=A B=0
INVx3    AOI21x1    A1=0 A2=0 B=A
INVx3    AOI22x1    A1=0 A2=0 B1=A B2=A
INVx3    OAI21x1    A1=A A2=0 B=A
INVx3    NAND2x1    A=A B=1
INVx3    XOR2x1     A=A B=1

# BUFFERS
BUFx2    BUFx4      A=A
BUFx2    OR2x2      A=A B=0
BUFx2    AND2x2     A=A B=A
BUFx2    XOR2x1     A=A B=0
BUFx2    AO21x1     A1=0 A2=0 B=A
BUFx2    AO22x1     A1=0 A2=0 B1=A B2=A
BUFx2    OA21x2     A1=A A2=0 B=A
BUFx2    AND2x2     A=A B=1
BUFx4    BUFx2      A=A
BUFx4    OR2x2      A=A B=0
BUFx4    AND2x2     A=A B=A
BUFx4    XOR2x1     A=A B=0
BUFx4    AO21x1     A1=0 A2=0 B=A
BUFx4    AO22x1     A1=0 A2=0 B1=A B2=A
BUFx4    OA21x2     A1=A A2=0 B=A
BUFx4    AND2x2     A=A B=1

# TWO-INPUT GATES
NAND2x1  AOI21x1    A1=A A2=B B=0
NAND2x1  AOI22x1    A1=A A2=B B1=0 B2=0
NAND2x1  OAI21x1    A1=A A2=0 B=B
NOR2x1   AOI21x1    A1=A A2=A B=B
NOR2x1   AOI22x1    A1=A A2=A B1=B B2=B
NOR2x1   OAI21x1    A1=A A2=B B=1
AND2x2   AO21x1     A1=A A2=B B=0
AND2x2   AO22x1     A1=A A2=B B1=0 B2=0
AND2x2   OA21x2     A1=A A2=0 B=B
OR2x2    AO21x1     A1=A A2=A B=B
OR2x2    AO22x1     A1=A A2=A B1=B B2=B
OR2x2    AO21x1     A1=A A2=1 B=B
OR2x2    OA21x2     A1=A A2=B B=1

# AND-OR GATES
AO21x1   AO22x1     A1=A1 A2=A2 B1=B B2=B
AOI21x1  AOI22x1    A1=A1 A2=A2 B1=B B2=B

# FLOPS
SDFHx1   SDFHx2     CLK=CLK D=D SE=SE SI=SI
