# ============================================================================
# collisions.s
# Lookup bursts and store and load loops
# ============================================================================

# Byte 0 chooses the kind of slot (0 burst, 1 lookup loop, 2 memory loop)
# and byte 1 the number of rounds.

start:
        lbu     t0, 0(zero)
        bne     t0, zero, not_burst
        lookup  4, 0, 0
        lw      t1, 32(zero)
        sw      t1, 40(zero)
        done

not_burst:
        lbu     a0, 1(zero)
        li      t1, 1
        bne     t0, t1, memory_loop

lookup_loop:
        lbu     t2, 2(zero)
        lookup  5, 1, 0
        lw      a1, 40(zero)
        xor     t2, t2, a1
        sw      t2, 48(zero)
        addi    a0, a0, -1
        blt     zero, a0, lookup_loop
        done

memory_loop:
        lw      a1, 16(zero)
        sw      a1, 64(zero)
        lw      a2, 20(zero)
        sw      a2, 68(zero)
        add     a3, a1, a2
        sw      a3, 16(zero)
        sh      a3, 72(zero)
        lhu     a4, 72(zero)
        sb      a4, 76(zero)
        addi    a0, a0, -1
        blt     zero, a0, memory_loop
        done
