# ============================================================================
# one_table.s
# Two lookups on table 0, the first at index 0
# ============================================================================

start:
        lookup  4, 0, 0
        lw      t0, 32(zero)
        lw      t1, 36(zero)
        xor     t2, t0, t1
        sw      t2, 40(zero)
        lookup  5, 0, 2
        lw      a0, 44(zero)
        sw      a0, 48(zero)
        done
