# ============================================================================
# lookup_select.s
# One lookup on a table chosen by the header
# ============================================================================

# Byte 0 bits 1:0 choose the table and byte 1 bits 3:0 the rounds of
# arithmetic after the reply.

start:
        lbu     t0, 0(zero)
        andi    t0, t0, 3
        beq     t0, zero, table0
        li      t1, 1
        beq     t0, t1, table1
        li      t1, 2
        beq     t0, t1, table2
        lookup  4, 3, 1
        j       reply
table0:
        lookup  4, 0, 1
        j       reply
table1:
        lookup  4, 1, 1
        j       reply
table2:
        lookup  4, 2, 1

reply:
        lw      t2, 32(zero)
        lw      a0, 36(zero)
        sw      t2, 48(zero)
        sw      a0, 52(zero)
        lbu     a1, 1(zero)
        andi    a1, a1, 15
        li      a2, 0
rounds:
        beq     a1, zero, finish
        addi    a1, a1, -1
        xor     a2, a2, t2
        slli    a3, a2, 3
        add     a2, a2, a3
        j       rounds
finish:
        sw      a2, 56(zero)
        done
