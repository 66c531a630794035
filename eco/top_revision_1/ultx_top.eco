# metal revision 1: REVISION bit 0 reads 1, from the tie-high cell of bit 9
# through a spare buffer beside the register block
level ultx_top

use buffer BUF near u_regs/u_revision_bit0/*
connect buffer/A pin u_regs/u_revision_bit9/*/H
connect buffer/Y new revision_metal_bit0
move u_regs/u_revision_bit0/*/L buffer/Y
