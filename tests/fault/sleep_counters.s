.include "fault.inc"

# A cached loop of WFI, each followed by a load from a line that is not in the D-cache, so that
# the refill starts before the WFI retires and the core sleeps once it ends. The mailbox store
# goes out well ahead of the WFI, since a refill waits for the store buffer to drain. Word 3 of each line
# has wrong bits in the memory, put there by the bench. Then a WFI as the last word of a line,
# whose next line ends with a word that has one wrong bit.
.equ LINES, 0x5000
.equ SLEEPS, 4
.equ FETCH_SLEEP, 0x1800

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  li t0, MIE_MEIE
  csrw mie, t0
  li s0, LINES
  li s1, SLEEPS
  j sleep_loop

unexpected_trap:
  FAIL 999

  .balign 16
sleep_loop:
  ASK (ACT_SLEEP_COUNT | WAKES_AT_SLEEP)
  .rept 8
  addi s2, s2, 1
  .endr
  wfi
  lw a0, 0(s0)
  ACK
  SIG a0
  addi s0, s0, 16
  addi s1, s1, -1
  bnez s1, sleep_loop

  ASK (ACT_SLEEP_COUNT | WAKES_AT_SLEEP)
  j fetch_sleep

.org FETCH_SLEEP
fetch_sleep:
  nop
  nop
  nop
  wfi
  li a0, 0x55
  li a1, 0x66
  add a2, a0, a1
  xori a3, a2, 0x2f
  ACK
  SIG a3
  REQUEST ACT_CHECK_COUNTERS
  DONE

.org LINES
.set value, 0x1b873593
.rept 4 * SLEEPS
  .word value
  .set value, (value * 5 + 0x6b43a9b5) & 0xffffffff
.endr
