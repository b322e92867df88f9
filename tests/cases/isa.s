# ============================================================================
# isa.s
# Every supported instruction and illegal ones
# ============================================================================

# Header byte 0 selects an illegal instruction, or none when it is zero or
# above 54. The .expect lines hold the result for the header whose byte i
# is i.

start:
        lbu     x1, 0(x0)
        bne     x1, x0, illegal_select

# ---------------------------------------------------------------- upper immediates
        lui     x2, 0x12345
        sw      x2, 64(x0)
        auipc   x3, 0x12
        auipc   x4, 0
        sub     x5, x3, x4
        sw      x5, 68(x0)
.expect 8 0x00011ffc12345000

# ---------------------------------------------------------------- jumps
        li      x6, 0
        jal     x7, jal_target
        addi    x6, x6, 1
jal_target:
        auipc   x8, 0
        sub     x9, x8, x7
        add     x9, x9, x6
        sw      x9, 72(x0)

        li      x10, 0
        auipc   x11, 0
        jalr    x12, 12(x11)
        addi    x10, x10, 1
        sub     x12, x12, x11

# JALR with funct3 = 7 and target bits 1:0 set: jalr x13, 14(x11)
        auipc   x11, 0
        .word   0x00e5f6e7
        addi    x10, x10, 1
        sub     x13, x13, x11
        add     x12, x12, x13
        add     x12, x12, x10
        sw      x12, 76(x0)
.expect 9 0x0000001000000004

# target bits above bit 10 are dropped, so this lands two ahead
        auipc   x11, 0
        addi    x2, x0, -2048
        add     x2, x2, x11
        jalr    x0, 20(x2)
        addi    x10, x10, 1

# ---------------------------------------------------------------- branches
        li      x1, -1
        li      x2, 1
        li      x14, 0
        li      x15, 0
        beq     x1, x2, branch0
        ori     x14, x14, 0x1
branch0:
        beq     x2, x2, branch1
        ori     x14, x14, 0x2
branch1:
        bne     x1, x2, branch2
        ori     x14, x14, 0x4
branch2:
        bne     x1, x1, branch3
        ori     x14, x14, 0x8
branch3:
        blt     x1, x2, branch4
        ori     x14, x14, 0x10
branch4:
        blt     x2, x1, branch5
        ori     x14, x14, 0x20
branch5:
        bge     x2, x1, branch6
        ori     x14, x14, 0x40
branch6:
        bge     x1, x2, branch7
        ori     x14, x14, 0x80
branch7:
        bge     x2, x2, branch8
        ori     x14, x14, 0x100
branch8:
        bltu    x2, x1, branch9
        ori     x15, x15, 0x1
branch9:
        bltu    x1, x2, branch10
        ori     x15, x15, 0x2
branch10:
        bgeu    x1, x2, branch11
        ori     x15, x15, 0x4
branch11:
        bgeu    x2, x1, branch12
        ori     x15, x15, 0x8
branch12:
        li      x3, 5
        li      x4, 0
count_loop:
        addi    x4, x4, 1
        addi    x3, x3, -1
        bne     x3, x0, count_loop
        slli    x15, x15, 16
        or      x15, x15, x14
        sw      x15, 80(x0)
        slli    x4, x4, 8
        or      x4, x4, x10
        sw      x4, 84(x0)
.expect 10 0x00000500000a00a9

# ---------------------------------------------------------------- loads and stores
        li      x5, 0x80f1e2d3
        sw      x5, 96(x0)
        lb      x6, 96(x0)
        lbu     x7, 97(x0)
        lh      x8, 98(x0)
        lhu     x9, 96(x0)
        lh      x10, 99(x0)
        lw      x11, 98(x0)
        sw      x6, 88(x0)
        sw      x8, 92(x0)
.expect 11 0xffff80f1ffffffd3

        sb      x6, 103(x0)
        sh      x9, 101(x0)
.expect 12 0xd366e2d380f1e2d3

        sw      x11, 234(x0)
        add     x12, x7, x9
        sw      x12, 108(x0)
.expect 13 0x0000e3b580f1e2d3

        xor     x13, x10, x11
        sw      x13, 112(x0)
        lw      x13, 152(x0)
        lhu     x12, 2(x0)
        li      x3, 200
        lbu     x4, -140(x3)
        add     x13, x13, x12
        add     x13, x13, x4
        sw      x13, 116(x0)
.expect 14 0x1b1a1c567f0e6222

# ---------------------------------------------------------------- register and immediate
        li      x1, -7
        li      x2, 3
        addi    x3, x1, -5
        sw      x3, 32(x0)

        slti    x4, x1, -6
        slti    x5, x1, -8
        slli    x5, x5, 1
        or      x4, x4, x5
        sltiu   x5, x2, -1
        slli    x5, x5, 2
        or      x4, x4, x5
        sltiu   x5, x1, 5
        slli    x5, x5, 3
        or      x4, x4, x5
        slt     x5, x1, x2
        slli    x5, x5, 4
        or      x4, x4, x5
        slt     x5, x2, x1
        slli    x5, x5, 5
        or      x4, x4, x5
        sltu    x5, x1, x2
        slli    x5, x5, 6
        or      x4, x4, x5
        sltu    x5, x2, x1
        slli    x5, x5, 7
        or      x4, x4, x5
        sltiu   x5, x0, 1
        slli    x5, x5, 8
        or      x4, x4, x5
        sw      x4, 36(x0)
.expect 4 0x00000195fffffff4

        xori    x6, x1, 0x0f0
        sw      x6, 40(x0)
        andi    x7, x1, 0x5a5
        ori     x8, x2, -256
        xor     x8, x8, x7
        sw      x8, 44(x0)
.expect 5 0xfffffaa2ffffff09

# ---------------------------------------------------------------- shifts
        li      x3, 0x80000011
        slli    x4, x3, 4
# slli x5, x3, 4 with bit 30 set, which selects nothing for a left shift
        .word   0x40419293
        srli    x6, x3, 4
        add     x4, x4, x5
        add     x4, x4, x6
        sw      x4, 48(x0)
        srai    x7, x3, 4
# write to x0 is dropped
        addi    x0, x0, 5
        add     x8, x0, x0
        add     x7, x7, x8
        sw      x7, 52(x0)
.expect 6 0xf800000108000221

        li      x9, 35
        sll     x10, x3, x9
        srl     x11, x3, x9
        xor     x10, x10, x11
        sw      x10, 120(x0)
        sra     x12, x3, x2
# srai x13, x3, 4 with bit 25 also set
        .word   0x4241d693
        add     x12, x12, x13
        sw      x12, 124(x0)
.expect 15 0xe80000031000008a

# ---------------------------------------------------------------- register and register
        add     x4, x1, x2
        sub     x5, x2, x1
# add x6, x1, x2 with funct7 = 1
        .word   0x02208333
        add     x4, x4, x5
        add     x4, x4, x6
        sw      x4, 56(x0)
        xor     x7, x1, x2
        or      x8, x1, x2
        and     x9, x1, x2
# xor x10, x1, x2 with bit 30 set
        .word   0x4020c533
        xor     x7, x7, x8
        xor     x7, x7, x9
        xor     x7, x7, x10
        sw      x7, 60(x0)
.expect 7 0xfffffffa00000002

# ---------------------------------------------------------------- fence and cluster instructions
        fence
        .word   0x8330000f
        lookup  3, 2, 0
# lookup word 2, table 1, pair 1 with every ignored bit set
        .word   0xfe5f890b

# lui x17, 0x1, auipc x18, 0 and jal x19, 8 write x1, x2 and x3
        .word   0x000018b7
        .word   0x00000917
        .word   0x008009ef
        addi    x1, x1, 1
        sub     x3, x3, x2
        add     x1, x1, x3
        sw      x1, 4(x0)
.expect 0 0x0000100803020100
.expect 1 0x0f0e0d0c0b0a0908
# done with every ignored bit set
        .word   0xffff9f8b

# ---------------------------------------------------------------- illegal instructions
illegal_select:
        sb      x1, 127(x0)
        li      x2, 1
        beq     x1, x2, illegal_ecall
        li      x2, 2
        beq     x1, x2, illegal_ebreak
        li      x2, 3
        beq     x1, x2, illegal_csr
        li      x2, 4
        beq     x1, x2, illegal_custom
        li      x2, 5
        beq     x1, x2, illegal_branch
        li      x2, 6
        beq     x1, x2, illegal_load
        li      x2, 7
        beq     x1, x2, illegal_store
        li      x2, 8
        beq     x1, x2, illegal_rd
        li      x2, 9
        beq     x1, x2, illegal_rs1
        li      x2, 10
        beq     x1, x2, illegal_rs2
        li      x2, 11
        beq     x1, x2, illegal_zero
        li      x2, 12
        beq     x1, x2, illegal_opcode
        li      x2, 13
        beq     x1, x2, illegal_jalr_rd
        li      x2, 14
        beq     x1, x2, illegal_branch_rs2
        li      x2, 55
        bgeu    x1, x2, no_illegal

# Selectors 15 to 54 jump into the table below, two words an entry.
        addi    x1, x1, -15
        slli    x1, x1, 3
        auipc   x2, 0
        add     x2, x2, x1
        jalr    x0, 12(x2)

# ---------------------------------------------------------------- opcodes one bit from a legal one
# Every entry names rd x1, rs1 x1 and rs2 x2, with funct3 zero.
opcode_table:
        .word   0x00208081          # 0x01, next to LOAD
        j       after_illegal
        .word   0x00208082          # 0x02, next to LOAD
        j       after_illegal
        .word   0x00208087          # 0x07, next to AUIPC, LOAD, MISC-MEM
        j       after_illegal
        .word   0x00208089          # 0x09, next to custom-0
        j       after_illegal
        .word   0x0020808a          # 0x0a, next to custom-0
        j       after_illegal
        .word   0x0020808d          # 0x0d, next to MISC-MEM
        j       after_illegal
        .word   0x0020808e          # 0x0e, next to MISC-MEM
        j       after_illegal
        .word   0x00208091          # 0x11, next to OP-IMM
        j       after_illegal
        .word   0x00208092          # 0x12, next to OP-IMM
        j       after_illegal
        .word   0x00208095          # 0x15, next to AUIPC
        j       after_illegal
        .word   0x00208096          # 0x16, next to AUIPC
        j       after_illegal
        .word   0x0020809b          # 0x1b, next to OP-IMM, custom-0
        j       after_illegal
        .word   0x0020809f          # 0x1f, next to AUIPC, MISC-MEM
        j       after_illegal
        .word   0x002080a1          # 0x21, next to STORE
        j       after_illegal
        .word   0x002080a2          # 0x22, next to STORE
        j       after_illegal
        .word   0x002080a7          # 0x27, next to LUI, JALR, STORE
        j       after_illegal
        .word   0x002080ab          # 0x2b, next to STORE, custom-0
        j       after_illegal
        .word   0x002080af          # 0x2f, next to JAL, MISC-MEM
        j       after_illegal
        .word   0x002080b1          # 0x31, next to OP
        j       after_illegal
        .word   0x002080b2          # 0x32, next to OP
        j       after_illegal
        .word   0x002080b5          # 0x35, next to LUI
        j       after_illegal
        .word   0x002080b6          # 0x36, next to LUI
        j       after_illegal
        .word   0x002080bb          # 0x3b, next to OP
        j       after_illegal
        .word   0x002080bf          # 0x3f, next to LUI
        j       after_illegal
        .word   0x002080c3          # 0x43, next to BRANCH, LOAD
        j       after_illegal
        .word   0x002080c7          # 0x47, next to JALR
        j       after_illegal
        .word   0x002080cb          # 0x4b, next to custom-0
        j       after_illegal
        .word   0x002080cf          # 0x4f, next to JAL, MISC-MEM
        j       after_illegal
        .word   0x002080d3          # 0x53, next to OP-IMM
        j       after_illegal
        .word   0x002080d7          # 0x57, next to AUIPC
        j       after_illegal
        .word   0x002080e1          # 0x61, next to BRANCH
        j       after_illegal
        .word   0x002080e2          # 0x62, next to BRANCH
        j       after_illegal
        .word   0x002080e5          # 0x65, next to JALR
        j       after_illegal
        .word   0x002080e6          # 0x66, next to JALR
        j       after_illegal
        .word   0x002080eb          # 0x6b, next to JAL, BRANCH
        j       after_illegal
        .word   0x002080ed          # 0x6d, next to JAL
        j       after_illegal
        .word   0x002080ee          # 0x6e, next to JAL
        j       after_illegal
        .word   0x002080f3          # 0x73, next to BRANCH, OP
        j       after_illegal
        .word   0x002080f7          # 0x77, next to LUI, JALR
        j       after_illegal
        .word   0x002080ff          # 0x7f, next to JAL
        j       after_illegal

no_illegal:
        done

illegal_ecall:
        .word   0x00000073
        j       after_illegal
illegal_ebreak:
        .word   0x00100073
        j       after_illegal
# csrrw x1, mscratch, x2
illegal_csr:
        .word   0x340110f3
        j       after_illegal
# custom-0 with funct3 = 7
illegal_custom:
        .word   0x0000700b
        j       after_illegal
# branch with funct3 = 2
illegal_branch:
        .word   0x00002063
        j       after_illegal
# load with funct3 = 3
illegal_load:
        .word   0x00003083
        j       after_illegal
# store with funct3 = 3
illegal_store:
        .word   0x00003023
        j       after_illegal
# addi x16, x0, 1
illegal_rd:
        .word   0x00100813
        j       after_illegal
# add x1, x17, x2
illegal_rs1:
        .word   0x002880b3
        j       after_illegal
# sw x20, 0(x0)
illegal_rs2:
        .word   0x01402023
        j       after_illegal
illegal_zero:
        .word   0x00000000
        j       after_illegal
# addw x1, x1, x1 (OP-32)
illegal_opcode:
        .word   0x001080bb
        j       after_illegal
# jalr x16, 0(x0)
illegal_jalr_rd:
        .word   0x00000867
        j       after_illegal
# beq x0, x16, 8
illegal_branch_rs2:
        .word   0x01000463
        j       after_illegal

after_illegal:
        li      x3, 0x55
        sb      x3, 126(x0)
        done
