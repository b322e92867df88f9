# ============================================================================
# load_heavy.s
# Loads and stores of every size around one lookup
# ============================================================================

start:
        lw      t0, 0(zero)
        lw      t1, 4(zero)
        lw      t2, 8(zero)
        lw      s0, 12(zero)
        sw      t0, 100(zero)
        sw      t1, 96(zero)
        lhu     s1, 16(zero)
        lh      a0, 18(zero)
        add     a1, s1, a0
        sh      a1, 104(zero)
        lookup  7, 3, 2
        lbu     a2, 20(zero)
        lb      a3, 21(zero)
        sb      a3, 106(zero)
        sb      a2, 107(zero)
        lw      a4, 56(zero)
        lw      a5, 60(zero)
        xor     a4, a4, a5
        xor     a4, a4, t2
        sw      a4, 108(zero)
        sw      s0, 112(zero)
        lw      t0, 32(zero)
        lw      t1, 36(zero)
        add     t0, t0, t1
        sw      t0, 116(zero)
        lhu     t2, 40(zero)
        sh      t2, 120(zero)
        lbu     s0, 44(zero)
        sb      s0, 122(zero)
        lw      s1, 48(zero)
        sw      s1, 124(zero)
        done
