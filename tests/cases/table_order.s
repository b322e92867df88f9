# ============================================================================
# table_order.s
# A lookup on a table chosen by the header, then one on table 3
# ============================================================================

# Byte 0 bits 1:0 choose the first table. Every path takes the same number
# of instructions from the first reply to the second lookup, so slots woken
# in one cycle ask table 3 in one cycle.

start:
        lbu     t0, 0(zero)
        andi    t0, t0, 3
        beq     t0, zero, table0
        li      t1, 1
        beq     t0, t1, table1
        li      t1, 2
        beq     t0, t1, table2
        lookup  4, 3, 1
        j       second
table0:
        lookup  4, 0, 1
        j       second
table1:
        lookup  4, 1, 1
        j       second
table2:
        lookup  4, 2, 1
        j       second

second:
        lookup  5, 3, 2
        done
