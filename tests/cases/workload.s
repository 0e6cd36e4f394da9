.include "puffin.inc"

# every instruction reads both caches and writes a register
.macro LOAD_BODY
  lw a0, 0(s0)
  lw a1, 4(s0)
  lw a2, 8(s0)
  lw a3, 12(s0)
  lw a4, 16(s0)
  lw a5, 20(s0)
  lw s2, 24(s0)
  lw s3, 28(s0)
  lw a0, 32(s0)
  lw a1, 36(s0)
  lw a2, 40(s0)
  lw a3, 44(s0)
  lw a4, 48(s0)
  lw a5, 52(s0)
  lw s2, 56(s0)
  lw s3, 60(s0)
  lw a0, 64(s0)
  lw a1, 68(s0)
  lw a2, 72(s0)
  lw a3, 76(s0)
  lw a4, 80(s0)
  lw a5, 84(s0)
  lw s2, 88(s0)
  lw s3, 92(s0)
  lw a0, 96(s0)
  lw a1, 100(s0)
  lw a2, 104(s0)
  lw a3, 108(s0)
  lw a4, 112(s0)
  lw a5, 116(s0)
  lw s2, 120(s0)
  lw s3, 124(s0)
  lw a0, 128(s0)
  lw a1, 132(s0)
  lw a2, 136(s0)
  lw a3, 140(s0)
  lw a4, 144(s0)
  lw a5, 148(s0)
  lw s2, 152(s0)
  lw s3, 156(s0)
  lw a0, 160(s0)
  lw a1, 164(s0)
  lw a2, 168(s0)
  lw a3, 172(s0)
  lw a4, 176(s0)
  lw a5, 180(s0)
  lw s2, 184(s0)
  lw s3, 188(s0)
  lw a0, 192(s0)
  lw a1, 196(s0)
  lw a2, 200(s0)
  lw a3, 204(s0)
  lw a4, 208(s0)
  lw a5, 212(s0)
  lw s2, 216(s0)
  lw s3, 220(s0)
  lw a0, 224(s0)
  lw a1, 228(s0)
  lw a2, 232(s0)
  lw a3, 236(s0)
  lw a4, 240(s0)
  lw a5, 244(s0)
  lw s2, 248(s0)
  lw s3, 252(s0)
.endm

# loads, ALU instructions and a full-word store every four instructions
.macro MIXED_BODY
  lw s2, 0(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 0(s1)
  lw s3, 8(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 4(s1)
  lw s2, 16(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 8(s1)
  lw s3, 24(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 12(s1)
  lw s2, 32(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 16(s1)
  lw s3, 40(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 20(s1)
  lw s2, 48(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 24(s1)
  lw s3, 56(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 28(s1)
  lw s2, 64(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 32(s1)
  lw s3, 72(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 36(s1)
  lw s2, 80(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 40(s1)
  lw s3, 88(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 44(s1)
  lw s2, 96(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 48(s1)
  lw s3, 104(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 52(s1)
  lw s2, 112(s0)
  addi s4, s4, 1
  xor s5, s4, s3
  sw s5, 56(s1)
  lw s3, 120(s0)
  addi s4, s4, 1
  xor s5, s4, s2
  sw s5, 60(s1)
.endm

# mcycle and minstret around an empty body and around a body, in the bench's result words
.macro MEASURE body, slot
  csrr t0, mcycle
  csrr t1, minstret
  csrr t2, mcycle
  csrr t3, minstret
  csrr t4, mcycle
  csrr t5, minstret
  \body
  csrr a6, mcycle
  csrr a7, minstret
  sub t2, t2, t0
  sub t3, t3, t1
  sw t2, (\slot + 0)(s11)
  sw t3, (\slot + 4)(s11)
  sub a6, a6, t4
  sub a7, a7, t5
  sw a6, (\slot + 8)(s11)
  sw a7, (\slot + 12)(s11)
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s0, 0x4000
  li s1, 0x4800
  li s11, RESULT
  li s4, 0

  # bring the store lines into the D-cache too
  lw zero, 0(s1)
  lw zero, 16(s1)
  lw zero, 32(s1)
  lw zero, 48(s1)

  # the last of four passes is measured with everything cached
  li s9, 4
measure:
  MEASURE LOAD_BODY, 0
  MEASURE MIXED_BODY, 16
  addi s9, s9, -1
  bnez s9, measure

  # sustained load body, the activity window for power
  li s9, 100
  NOTE ACT_WORKLOAD_START
  .balign 16
peak:
  LOAD_BODY
  addi s9, s9, -1
  bnez s9, peak
  NOTE ACT_WORKLOAD_END

  li s10, 0x9000
  SIG s4
  SIG s5
  CHECK s4, 64, 1
  DONE

unexpected_trap:
  FAIL 999

.org 0x4000
.set value, 0x01234567
.rept 64
  .word value
  .set value, (value * 5 + 0x3c6ef35f) & 0xffffffff
.endr
.org 0x4800
.rept 16
  .word 0
.endr
