.include "hold.inc"

# The fetch hold across stalls: multiply and divide in either word of an entry, loads that miss
# with their users in the other word, bursts of stores that fill the store buffer, CSR reads that
# wait in ID, and external interrupts taken while pairs run.
.equ DATA, 0x10000
.equ STORE_AREA, 0x14000

.text
.globl _start
_start:
  la t0, trap_handler
  csrw mtvec, t0
  li s10, SIGNATURE
  li s8, 0
  REQUEST ACT_SETUP
  SEED

  # multiply and divide in the first word, their user in the second, and the other way round
  li s1, 8
  li s2, 0x12345
  li s3, -7
  .balign 8
muldiv_loop:
  mul t0, a0, s2
  add a1, a1, t0
  addi a2, a2, 3
  mulh t1, a1, s3
  xor a3, a3, t1
  mulhu t2, a3, a4
  div t3, a3, s2
  sub a4, a4, t3
  addi a5, a5, 1
  rem t4, a4, s3
  add a6, a6, t4
  divu t5, a6, s1
  mulhsu t6, a6, a5
  xor a7, a7, t6
  add a7, a7, t5
  add a0, a0, t2
  addi s2, s2, 77
  addi s1, s1, -1
  bnez s1, muldiv_loop
  SIG_ALL

  # loads that miss, each on a new line, used at once from the other word
  li s1, 12
  li s2, DATA
  .balign 8
miss_loop:
  lw t0, 0(s2)
  add a0, a0, t0
  xori a1, a1, 0x3a5
  lw t1, 20(s2)
  xor a1, a1, t1
  lw t2, 44(s2)
  add a2, a2, t2
  addi s2, s2, 64
  addi s1, s1, -1
  bnez s1, miss_loop
  SIG a0
  SIG a1
  SIG a2

  # bursts of stores that fill the store buffer, with pairs between them and loads of the
  # stored words after them
  li s1, 6
  li s2, STORE_AREA
  .balign 8
store_loop:
  sw a0, 0(s2)
  sw a1, 4(s2)
  sw a2, 8(s2)
  sw a3, 12(s2)
  ENTRY
  sw a4, 16(s2)
  sw a5, 20(s2)
  sh a6, 24(s2)
  sb a7, 29(s2)
  ENTRY
  lw t0, 4(s2)
  add a3, a3, t0
  lw t1, 24(s2)
  xor a4, a4, t1
  addi s2, s2, 32
  addi s1, s1, -1
  bnez s1, store_loop
  SIG_ALL

  # CSR accesses, which wait in ID for the older instructions, in either word
  li s1, 5
  .balign 8
csr_loop:
  csrw mscratch, a0
  ENTRY
  csrr t0, mscratch
  add a2, a2, t0
  csrr t1, minstret
  fence
  addi a3, a3, 1
  addi s1, s1, -1
  bnez s1, csr_loop
  SIG_ALL

  # external interrupts while pairs run; the handler acknowledges and counts them, and touches
# only s5, s8 and t6, which the interrupted loop leaves alone
  li t0, MIE_MEIE
  csrw mie, t0
  csrsi mstatus, 8
  li s4, 0
interrupt_round:
  li t0, 4
  beq s4, t0, interrupts_done
  ASK_WITH ACT_IRQ_LATER, s4
  li s1, 40
  .balign 8
  nop
irq_loop:
  ENTRY
  mul t0, a0, a1
  add a2, a2, t0
  ROUND
  addi s1, s1, -1
  bnez s1, irq_loop
1:
  beq s8, s4, 1b
  addi s4, s4, 1
  SIG_ALL
  j interrupt_round
interrupts_done:
  csrci mstatus, 8
  csrw mie, zero
  SIG s8

  REQUEST ACT_CHECK_COUNTERS
  DONE

  .balign 8
  nop
trap_handler:
  csrr s5, mcause
  bgez s5, unexpected_trap
  ACK
  addi s8, s8, 1
  mret

unexpected_trap:
  FAIL 999
