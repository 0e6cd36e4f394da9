.include "puffin.inc"

# every data word holds its own address with DATA on top, and every function returns its own
# address with CODE on top
.equ DATA, 0x0D000000
.equ CODE, 0x0C000000

# Line L is filled into way 1 of set 0x80 beside line Y. The upset moves its last fill to set
# 0x90 (X0 and X1 there), to the tag with its lowest bit inverted, or to way 0.
.equ DATA_Y, 0x4800
.equ DATA_X0, 0x4900
.equ DATA_X1, 0x5900
.equ DATA_L, 0x8800
.equ DATA_SET, 0x8900
.equ DATA_TAG, 0x9800

.macro WORDS first, count
  .set address, \first
  .rept \count
  .word DATA + address
  .set address, address + 4
  .endr
.endm

.macro FUNCTION address
  lui a1, %hi(CODE + \address)
  addi a1, a1, %lo(CODE + \address)
  ret
  nop
.endm

.macro READ_LINE address
  li s0, \address
  lw a1, 0(s0)
  lw a2, 4(s0)
  lw a3, 8(s0)
  lw a4, 12(s0)
  SIG a1
  SIG a2
  SIG a3
  SIG a4
.endm

.macro CALL function
  jal ra, \function
  SIG a1
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0xE000

  # D-cache: Y in set 0x80, X0 and X1 in set 0x90, then the refill of L with the upset
  li t0, DATA_Y
  lw a0, 0(t0)
  li t0, DATA_X0
  lw a0, 0(t0)
  li t0, DATA_X1
  lw a0, 0(t0)
  li s0, DATA_L
  REQUEST ACT_REFILL_UPSET, (DATA_L >> 4), 0
  lw a1, 0(s0)
  SIG a1

  # every line that the upset can reach
  READ_LINE DATA_L
  READ_LINE DATA_SET
  READ_LINE DATA_TAG
  READ_LINE DATA_Y
  READ_LINE DATA_X0
  READ_LINE DATA_X1
  REQUEST ACT_NONE

  # the same in the I-cache
  CALL code_y
  CALL code_x0
  CALL code_x1
  REQUEST ACT_REFILL_UPSET, (0x3800 >> 4), 1
  CALL code_l
  CALL code_l
  CALL code_set
  CALL code_tag
  CALL code_y
  CALL code_x0
  CALL code_x1
  REQUEST ACT_NONE
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

.org 0x1800
code_y:
  FUNCTION 0x1800
.org 0x1900
code_x0:
  FUNCTION 0x1900
.org 0x2800
code_tag:
  FUNCTION 0x2800
.org 0x2900
code_x1:
  FUNCTION 0x2900
.org 0x3800
code_l:
  FUNCTION 0x3800
.org 0x3900
code_set:
  FUNCTION 0x3900

.org DATA_Y
  WORDS DATA_Y, 4
.org DATA_X0
  WORDS DATA_X0, 4
.org DATA_X1
  WORDS DATA_X1, 4
.org DATA_L
  WORDS DATA_L, 4
.org DATA_SET
  WORDS DATA_SET, 4
.org DATA_TAG
  WORDS DATA_TAG, 4
