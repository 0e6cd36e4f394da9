.include "puffin.inc"

# The loop that the fetch hold runs watch lies at a fixed address and holds register operations
# only, so every pass fetches the same words in the same cycles. Each instruction feeds the eight
# registers stored at the end, so an instruction lost, repeated or taken from the wrong word
# changes the stored values.
.equ LOOP, 0x400
.equ PASSES, 400
.equ LOOP_BEGUN, 1
.equ LOOP_ENDED, 2

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0xE000

  li a0, 0x3C6EF372
  li a1, 0xA54FF53A
  li a2, 0x510E527F
  li a3, 0x9B05688C
  li a4, 0x1F83D9AB
  li a5, 0x5BE0CD19
  li a6, 0x6A09E667
  li a7, 0xBB67AE85
  li s9, PASSES
  NOTE ACT_NONE, LOOP_BEGUN
  j loop

unexpected_trap:
  FAIL 999

.org LOOP
loop:
  add a1, a1, a0
  xori a2, a2, 0x5a1
  slli t0, a3, 7
  srli t1, a3, 25
  or a3, t0, t1
  add a3, a3, a2
  xor a4, a4, a3
  addi a0, a0, 0x135
  sub a5, a5, a4
  slli t2, a5, 3
  xor a6, a6, t2
  sltu t3, a6, a1
  add a7, a7, t3
  add a7, a7, a6
  srai t4, a7, 5
  xor a0, a0, t4
  addi a1, a1, -0x2c7
  xor a2, a2, a7
  slli t0, a4, 13
  srli t1, a4, 19
  or a4, t0, t1
  add a5, a5, a0
  xori a6, a6, 0x6b3
  sub a3, a3, a5
  and t2, a1, a2
  add a0, a0, t2
  or t3, a6, a4
  xor a7, a7, t3
  addi a2, a2, 0x0f1
  add a1, a1, a3
  addi s9, s9, -1
  bnez s9, loop

  NOTE ACT_NONE, LOOP_ENDED
  SIG a0
  SIG a1
  SIG a2
  SIG a3
  SIG a4
  SIG a5
  SIG a6
  SIG a7
  REQUEST ACT_CHECK_COUNTERS
  DONE
