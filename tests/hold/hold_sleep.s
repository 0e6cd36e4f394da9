.include "hold.inc"

# The hold loop's body, then three sleeps in WFI, each woken by irq after the bench has read the
# counters over SPI. The first two sleep from a loop, the second from cached lines. The third WFI
# is the last word of a line whose next line has never been fetched, so the refill of that line is
# still running when the core goes to sleep.
.equ BODY, 0x1000
.equ PASSES, 6
.equ COLD, 0x1800

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  REQUEST ACT_SETUP
  li t0, MIE_MEIE
  csrw mie, t0
  SEED
  li s9, PASSES
  j body

unexpected_trap:
  FAIL 999

.org BODY
body:
  .rept 6
  ROUND
  ENTRY
  ENTRY
  .endr
  SIG a7
  addi s9, s9, -1
  bnez s9, body

  # sleeps from the loop, the interrupt disabled in mstatus, so the core goes on after the WFI
  li s1, 2
sleep_loop:
  ASK (ACT_SLEEP_WAKE | WAKES_AT_SLEEP), 1
  wfi
  ACK
  ROUND
  SIG a7
  addi s1, s1, -1
  bnez s1, sleep_loop
  SIG_ALL

  # sleep with the refill of the line after the WFI running
  ASK (ACT_SLEEP_WAKE | WAKES_AT_SLEEP), 2
  j cold_sleep

.org COLD
cold_sleep:
  addi a0, a0, 5
  xori a1, a1, 0x2c3
  add a2, a2, a0
  wfi
  ACK
  .rept 2
  ROUND
  ENTRY
  .endr
  SIG_ALL
  REQUEST ACT_CHECK_COUNTERS
  DONE
