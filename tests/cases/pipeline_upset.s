.include "puffin.inc"

# The instruction under upset writes s11 from its own PC. An upset PC bit moves the result by 16,
# an upset destination bit sends it to s3 instead, and an upset result bit changes it by 16.
.equ TARGET, 27
.equ OLD_S11, 0x11111111
.equ OLD_S3, 0x33333333

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0xE000
  li s3, OLD_S3
  li s11, OLD_S11

  REQUEST ACT_PIPELINE_UPSET, TARGET
  auipc s11, 0x12345

  # nothing reads s11 or s3 until the target has retired
  nop
  nop
  nop
  nop
  nop
  nop
  SIG s11
  SIG s3
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999
