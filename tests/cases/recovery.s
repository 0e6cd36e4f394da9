.include "puffin.inc"

# divides whose operands stay in s2 to s5 while the bench injects; no stores in the loop
.macro DIVIDE_UNTIL_IRQ
1:
  div a0, s2, s3
  rem a1, s2, s3
  divu a2, s4, s5
  remu a3, s4, s5
  div a4, s4, s3
  mul a5, s2, s3
  csrr t6, mip
  srli t6, t6, MIP_MEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  ACK
  SIG a0
  SIG a1
  SIG a2
  SIG a3
  SIG a4
  SIG a5
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000
  li s2, 0x7654321
  li s3, -37
  li s4, 0xfedcba98
  li s5, 1000
  li s8, 0x5eed1234
  li s9, 0x0badcafe

  # every pipeline register once, then more upsets, at random moments, mostly with a divide at the head
  ASK ACT_TIMED_GROUPS, 0
  DIVIDE_UNTIL_IRQ
  CHECK a0, 0xffccd4ad, 1
  CHECK a3, 0x228, 2
  ASK ACT_TIMED_GROUPS, 6
  DIVIDE_UNTIL_IRQ
  CHECK a4, 0x7df48, 11

  # register word upsets of the divisor, read by every divide
  ASK ACT_TIMED_REGS, (19 | (4 << 8))
  DIVIDE_UNTIL_IRQ
  CHECK a1, 0x22, 3

  # the same for a divisor that is only ever the second operand
  ASK ACT_TIMED_REGS, (21 | (2 << 8))
  DIVIDE_UNTIL_IRQ
  CHECK a2, 0x413ea6, 12

  # a checkpoint bit in the data, then in the check bits, corrected on the reload
  REQUEST ACT_INJECT_CHECKPOINT, (22 | (5 << 8))
  mv s6, s8
  nop
  nop
  nop
  nop
  ASK ACT_INJECT_REG, 22
1:
  add t4, s6, zero
  csrr t6, mip
  srli t6, t6, MIP_MEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  ACK
  SIG s6
  SIG t4
  CHECK s6, 0x5eed1234, 4
  CHECK t4, 0x5eed1234, 5
  REQUEST ACT_INJECT_CHECKPOINT, (22 | (36 << 8))
  mv s6, s9
  nop
  nop
  nop
  nop
  ASK ACT_INJECT_REG, 22
1:
  xor t4, s6, s8
  csrr t6, mip
  srli t6, t6, MIP_MEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  ACK
  SIG s6
  SIG t4
  CHECK s6, 0x0badcafe, 6

  # a checkpoint bit stays armed over a reload of its word and lands with the next write
  REQUEST ACT_INJECT_CHECKPOINT, (22 | (12 << 8))
  ASK ACT_INJECT_REG, 22
1:
  add t4, s6, zero
  csrr t6, mip
  srli t6, t6, MIP_MEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  ACK
  mv s6, s8
  nop
  nop
  nop
  nop
  ASK ACT_INJECT_REG, 22
1:
  add t4, s6, zero
  csrr t6, mip
  srli t6, t6, MIP_MEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  ACK
  SIG s6
  SIG t4
  CHECK t4, 0x5eed1234, 13

  # two upsets of one group in a row while the divider is idle
  REQUEST ACT_DOUBLE_GROUP, 0
  REQUEST ACT_DOUBLE_GROUP, 1

  # an upset while stores wait for the bus; each reaches the bus once
  li s0, 0x20000
  li t0, 64
  li t1, 0x1000
  li t2, 0x2000
  NOTE ACT_QUEUED_GROUP
1:
  sw t1, 0(s0)
  sw t2, 4(s0)
  sw t1, 8(s0)
  sw t2, 12(s0)
  sw t1, 16(s0)
  sw t2, 20(s0)
  sw t1, 24(s0)
  sw t2, 28(s0)
  addi t1, t1, 1
  addi t2, t2, -1
  addi s0, s0, 32
  addi t0, t0, -1
  bnez t0, 1b

  # a byte store queue as well
  li s0, 0x21000
  li t0, 32
  NOTE ACT_QUEUED_GROUP
1:
  sb t0, 0(s0)
  sh t0, 2(s0)
  sb t0, 5(s0)
  sw t0, 8(s0)
  addi s0, s0, 16
  addi t0, t0, -1
  bnez t0, 1b

  # the bench answers once it has finished with the note before
  REQUEST ACT_NONE
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999
