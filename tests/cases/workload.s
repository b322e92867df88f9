# ============================================================================
# workload.s
# Workload program of the throughput review
# ============================================================================

start:
        lw      x1, 0(x0)
        lw      x2, 12(x0)
        add     x3, x1, x2
        sw      x3, 16(x0)
        lookup  4, 0, 1
        lw      x4, 32(x0)
        lw      x5, 36(x0)
        xor     x6, x4, x5
        sw      x6, 40(x0)
        lookup  6, 1, 2
        lw      x7, 48(x0)
        addi    x7, x7, 1
        sw      x7, 56(x0)
        done
