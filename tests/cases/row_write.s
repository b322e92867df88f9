# ============================================================================
# row_write.s
# Program whose first row is rewritten under a fabric reset
# ============================================================================

# Row 0 stores 1 in word 8. The bench writes a row that stores 2 instead.

start:
        addi    x1, x0, 1
        sw      x1, 64(x0)
        done
