.include "puffin.inc"

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000
  COUNT_BOOT s1
  SIG s1
  li t2, 1
  bne s1, t2, after_bist

  # the bench holds the CPU in reset, runs BIST and lets the CPU start again
  REQUEST ACT_BIST
  FAIL 1

# the caches start clean after BIST: fill, hit and evict lines, and run code from new lines
after_bist:
  CHECK s1, 2, 2
  li s0, 0x4000
  li a0, 0
  li t0, 64
1:
  lw t1, 0(s0)
  add a0, a0, t1
  sw a0, 0x7fc(s0)
  addi s0, s0, 4
  addi t0, t0, -1
  bnez t0, 1b
  SIG a0
  CHECK a0, 0x800, 3
  li s0, 0x47fc
  lw a1, 0(s0)
  lw a2, 252(s0)
  SIG a1
  SIG a2
  CHECK a2, 0x800, 4
  jal ra, far_code
  SIG a3
  CHECK a3, 77, 5
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

.org 0x3000
far_code:
  li a3, 70
  addi a3, a3, 7
  ret

.org 0x4000
.rept 64
  .word 0x20
.endr
