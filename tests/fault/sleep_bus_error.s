.include "fault.inc"

# A byte store into a word with two wrong bits is the last transfer before the core sleeps, so
# its read-modify-write sets STATUS.BUS_ERROR. The bench clears the bit over SPI during the sleep.
# After the wake-up a second such store must set it once more.
.equ BAD_WORDS, 0x5000

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  li t0, MIE_MEIE
  csrw mie, t0
  li s0, BAD_WORDS
  li t1, 0x5a
  ASK (ACT_SLEEP_CLEAR | WAKES_AT_SLEEP)
  j store_sleep

unexpected_trap:
  FAIL 999

  .balign 16
store_sleep:
  sb t1, 1(s0)
  wfi
  ACK
  li a0, 1
  SIG a0
  REQUEST ACT_CHECK_COUNTERS

  sh t1, 16(s0)
  REQUEST ACT_CHECK_BUS_ERROR
  REQUEST ACT_CHECK_COUNTERS
  DONE

.org BAD_WORDS
  .word 0x13572468
  .word 0, 0, 0
  .word 0x24681357
