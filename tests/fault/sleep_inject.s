.include "fault.inc"

# Sleeps in WFI during which the bench writes one injection register each: INJECT_GROUP of
# several pipeline registers, INJECT_REG of s7, INJECT_FILL of the D-cache and INJECT_CHECKPOINT of
# s8. After each wake-up the program uses what was hit, and the bench checks that the write acted.
.equ GROUP_SLEEPS, 6
.equ FILL_LINE, 0x5000
.equ KIND_GROUP, 0
.equ KIND_REG, 1
.equ KIND_FILL, 2
.equ KIND_CHECKPOINT, 3

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  li t0, MIE_MEIE
  csrw mie, t0
  li s2, 0x6a09e667
  li s3, 0x1f83
  li s6, 0x5be0cd19
  li s7, 0x510e527f

  # pipeline registers
  li s1, GROUP_SLEEPS
5:
  ASK (ACT_SLEEP_INJECT | WAKES_AT_SLEEP), KIND_GROUP
  wfi
  ACK
  mul a4, s2, s3
  div a5, s2, s3
  add a6, a4, a5
  SIG a6
  REQUEST ACT_CHECK_INJECT, KIND_GROUP
  addi s1, s1, -1
  bnez s1, 5b

  # a register read after the wake-up
  ASK (ACT_SLEEP_INJECT | WAKES_AT_SLEEP), KIND_REG
  wfi
  ACK
  add a0, s7, zero
  SIG a0
  REQUEST ACT_CHECK_INJECT, KIND_REG

  # a load miss after the wake-up, whose first fill word takes the inverted parity
  li s0, FILL_LINE
  ASK (ACT_SLEEP_INJECT | WAKES_AT_SLEEP), KIND_FILL
  wfi
  ACK
  lw a0, 0(s0)
  lw a1, 0(s0)
  SIG a0
  SIG a1
  REQUEST ACT_CHECK_INJECT, KIND_FILL

  # a checkpoint bit armed in the sleep, written by one register write after it, and read back
  # through a register parity error
  ASK (ACT_SLEEP_INJECT | WAKES_AT_SLEEP), KIND_CHECKPOINT
  wfi
  ACK
  mv s8, s6
  REQUEST ACT_INJECT_REG_NOW, 24
  add a0, s8, zero
  SIG a0
  REQUEST ACT_CHECK_INJECT, KIND_CHECKPOINT

  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

.org FILL_LINE
  .word 0x9b05688c, 0x3c6ef372, 0xa54ff53a, 0xbb67ae85
