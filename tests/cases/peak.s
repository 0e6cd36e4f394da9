.include "puffin.inc"

.equ BODY_LOADS, 1016
.equ PASSES, 8
.equ LOW_WAY, 0x4000
.equ HIGH_WAY, 0x5000

# the register number is evaluated from a symbol, which needs the alternate macro syntax
.macro LOAD_INTO number, offset, base
  lw x\number, \offset(\base)
.endm

# Loads alternate between two 4 KB regions that share the D-cache sets, so both ways are filled
# and the hit moves between them every cycle. The destinations rotate over 25 registers, an odd
# count, so that every register word takes a new value at each write.
.macro PEAK_BODY
  .set index, 0
  .rept BODY_LOADS
  .set slot, index % 25
  .if slot < 7
  .set number, slot + 1
  .elseif slot < 24
  .set number, slot + 3
  .else
  .set number, 28
  .endif
  .set offset, 4 * index - 2048
  .if index % 2
  LOAD_INTO %number, %offset, s1
  .else
  LOAD_INTO %number, %offset, s0
  .endif
  .set index, index + 1
  .endr
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s0, LOW_WAY + 2048
  li s1, HIGH_WAY + 2048

  # one pass fills both caches, a second runs from them, and the last passes are the activity
  # window for peak power; each is counted, and the window's counts are kept
  li t5, 0
pass:
  li t4, 1
  li t6, 2
  bne t5, t6, counters
  li t4, PASSES
  NOTE ACT_WORKLOAD_START
counters:
  csrr t6, mcycle
  csrr s11, minstret
  .balign 16
peak:
  .altmacro
  PEAK_BODY
  .noaltmacro
  addi t4, t4, -1
  bnez t4, peak
  csrr t4, mcycle
  sub t6, t4, t6
  csrr t4, minstret
  sub s11, t4, s11
  addi t5, t5, 1
  li t4, 3
  bne t5, t4, pass

  li t4, RESULT
  sw t6, 0(t4)
  sw s11, 4(t4)
  NOTE ACT_WORKLOAD_END
  DONE

unexpected_trap:
  FAIL 999

.org LOW_WAY
.set value, 0x9e3779b9
.rept 2048
  .word value
  .set value, (value * 1664525 + 1013904223) & 0xffffffff
.endr
