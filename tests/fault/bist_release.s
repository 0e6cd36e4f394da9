.include "fault.inc"

# The first start asks for BIST with the CPU reset cleared in the same write. The CPU must stay in
# reset until BIST ends and then start here again, with caches that BIST has overwritten, and
# run the whole program on the second start.
.equ TABLE, 0x4000

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  COUNT_BOOT s1
  li s10, SIGNATURE
  slli t0, s1, 8
  add s10, s10, t0
  SIG s1

  # table sum through the D-cache, and a call through the I-cache
  li s0, TABLE
  li s2, 0
  li s3, 32
1:
  lw t1, 0(s0)
  add s2, s2, t1
  addi s0, s0, 4
  addi s3, s3, -1
  bnez s3, 1b
  SIG s2
  jal ra, mix
  SIG a0

  li t0, 1
  bne s1, t0, finish
  REQUEST ACT_BIST_RELEASE
  FAIL 1

finish:
  CHECK s1, 2, 2
  DONE

mix:
  mv a0, s2
  li t2, 12
2:
  slli t3, a0, 5
  xor a0, a0, t3
  srli t3, a0, 7
  add a0, a0, t3
  addi t2, t2, -1
  bnez t2, 2b
  ret

unexpected_trap:
  FAIL 999

.org TABLE
.set value, 0x2545f491
.rept 32
  .word value
  .set value, (value * 7 + 0x5bd1e995) & 0xffffffff
.endr
