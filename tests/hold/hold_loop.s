.include "hold.inc"

# A loop over a straight-line body of 72 instructions at a fixed address, while the bench turns
# the hold off and on or injects errors. Each pass stores its length in cycles and a signature.
.equ BODY, 0x800
.equ PASSES, 160

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, SIGNATURE
  REQUEST ACT_SETUP
  SEED
  li s9, PASSES
  NOTE ACT_LOOP_RUN
  j pass

unexpected_trap:
  FAIL 999

# the CSR read waits in ID for the older instructions; the nops keep that stall off the body
.org BODY - 24
pass:
  csrr s2, mcycle
  nop
  nop
  nop
  nop
  nop

.org BODY
body:
  .rept 6
  ROUND
  ENTRY
  ENTRY
  .endr
  csrr s3, mcycle
  sub s3, s3, s2
  li t5, PASS_CYCLES
  sw s3, 0(t5)
  SIG a7
  addi s9, s9, -1
  bnez s9, pass

  NOTE ACT_LOOP_ENDED
  SIG_ALL
  REQUEST ACT_CHECK_COUNTERS
  DONE
