# ============================================================================
# forwarding.s
# Forwarding program on Ethernet and IPv4 headers
# ============================================================================

start:
        lookup  8, 0, 0
        lhu     t0, 12(zero)
        li      t1, 0x0008
        bne     t0, t1, not_ipv4
        lbu     t2, 22(zero)
        beq     t2, zero, expired
        addi    t2, t2, -1
        sb      t2, 22(zero)
        lhu     a0, 24(zero)
        addi    a0, a0, 1
        sh      a0, 24(zero)
        lookup  9, 1, 1
        lw      a1, 64(zero)
        lw      a2, 72(zero)
        xor     a3, a1, a2
        sw      a3, 80(zero)
        done

not_ipv4:
        li      t2, 1
        sb      t2, 84(zero)
        done

expired:
        li      t2, 2
        sb      t2, 84(zero)
        done
