.include "puffin.inc"

.text
.globl _start
_start:
  la t0, trap_handler
  csrw mtvec, t0
  li s10, 0x9000
  li s11, RESULT
  li t0, MIE_MEIE
  csrw mie, t0

  # sleep with interrupts off: a store just before WFI, WFI the last word of its line, the next
  # line not yet cached; the bench wakes the core once STATUS.SLEEPING reads 1
  ASK (ACT_SLEEP_WAKE | WAKES_AT_SLEEP), 0x111
  li s2, 0x111
  csrr s3, mcycle
  j 1f
  .balign 16
1:
  sw s2, (MARKER - RESULT)(s11)
  nop
  nop
  wfi
  csrr s4, mcycle
  sw s3, 0x20(s11)
  sw s4, 0x24(s11)
  ACK
  li a0, 1
  SIG a0

  # sleep with interrupts on: the interrupt is taken at the instruction after WFI
  csrsi mstatus, 8
  ASK (ACT_SLEEP_WAKE | WAKES_AT_SLEEP), 0x222
  li s2, 0x222
  j 1f
  .balign 16
1:
  nop
  sw s2, (MARKER - RESULT)(s11)
  wfi
wake_point:
  li a0, 2
  SIG a0
  csrci mstatus, 8
  SIG s9
  CHECK s9, 1, 1

  # WFI with the interrupt already pending does not sleep
  ASK ACT_NONE
  WAIT_IRQ_HIGH
  wfi
  ACK
  li a0, 3
  SIG a0

  # store then WFI from a cached line, twice in a row
  li s5, 2
2:
  ASK (ACT_SLEEP_WAKE | WAKES_AT_SLEEP), 0x333
  li s2, 0x333
  sw s2, (MARKER - RESULT)(s11)
  wfi
  ACK
  addi s5, s5, -1
  bnez s5, 2b
  li a0, 4
  SIG a0
  DONE

trap_handler:
  csrr t0, mcause
  SIG t0
  csrr t1, mepc
  SIG t1
  CHECK_ADDRESS t1, wake_point, 2
  ACK
  addi s9, s9, 1
  mret
