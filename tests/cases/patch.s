# ============================================================================
# patch.s
# Lookup program with a row for program writes
# ============================================================================

# The row at patch holds two no-ops. Writing a jump to marked into it
# leaves 0x22 instead of 0x11 in byte 88.

start:
        lookup  6, 2, 0
        lw      t0, 48(zero)
        addi    t1, zero, 0x11
.row
patch:
        nop
        nop
resume:
        sb      t1, 88(zero)
        sw      t0, 92(zero)
        done

marked:
        addi    t1, zero, 0x22
        j       resume
