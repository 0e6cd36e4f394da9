.include "fault.inc"

# A loop whose every pass has a load miss, an ECALL whose handler returns by MRET, and a FENCE.I,
# while the bench lands INJECT_GROUP writes on the cycles of their flushes. The loads take three
# lines of one D-cache set in turn, so each one misses, and the FENCE.I sends every line of the
# loop back to the bus. The handler returns to a line that only the MRET reaches.
.equ MISS_FIRST, 0xA000
.equ MISS_END, 0xD000
.equ PASSES, 45
.equ HANDLER, 0x400
.equ RESUME, 0x800

.text
.globl _start
_start:
  la t0, handler
  csrw mtvec, t0
  li s10, SIGNATURE
  li s11, RESULT
  li s0, MISS_FIRST
  li s3, 0
  li s4, 0
  li s9, PASSES
  NOTE ACT_LOOP_RUN
  j pass

  .balign 16
pass:
  sw s3, 0(s11)
  lw a0, 0(s0)
  add s4, s4, a0
  ecall
  FAIL 998

.org HANDLER
handler:
  la t1, resume
  csrw mepc, t1
  mret
  FAIL 997

.org RESUME
resume:
  sw s3, 4(s11)
  fence.i
  addi s3, s3, 1
  li t2, 0x1000
  add s0, s0, t2
  li t2, MISS_END
  bne s0, t2, 1f
  li s0, MISS_FIRST
1:
  addi s9, s9, -1
  bnez s9, pass

  NOTE ACT_LOOP_ENDED
  SIG s3
  SIG s4
  REQUEST ACT_CHECK_COUNTERS
  DONE

.org MISS_FIRST
  .word 0x11
.org MISS_FIRST + 0x1000
  .word 0x220
.org MISS_FIRST + 0x2000
  .word 0x3300
