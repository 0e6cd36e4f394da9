.include "puffin.inc"

# The loop of the way memo runs lies in two blocks 4 KB apart whose lines share their sets. FIRST
# (address bits 19:12 at 0) runs first and fills way 0 of sets 0x41 to 0x45. SECOND (bits 19:12 at
# 1) fills way 1 of the same sets and way 0 of set 0x40, which FIRST leaves free. The third word of
# each line is then read from its way alone, in way 0 and in way 1. SECOND crosses from set 0x40
# into set 0x41 in sequence, and its inner loop branches back from set 0x42 to the second word of
# set 0x40. Each pass stores four registers, so an instruction lost, repeated or taken from the
# wrong word shows in the next stores.
#
# The words at SECOND and SECOND + 8 have equal byte parity, as have those at SECOND + 4 and
# SECOND + 12, so that a stale word taken for its neighbour passes the data parity check.
.equ FIRST, 0x410
.equ SECOND, 0x1400
.equ PASSES, 160
.equ LOOP_BEGUN, 1
.equ LOOP_ENDED, 2

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0xE000
  li s11, RESULT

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
  j first

unexpected_trap:
  FAIL 999

.org FIRST
first:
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
  li s8, 2
  j second

.org SECOND
second:
  addi a4, a4, 0x2b3
inner:
  xori a5, a5, 0x3d2
  addi a6, a6, 0x1e5
  xori a7, a7, 0x6b1
  add a2, a2, a7
  slli t0, a1, 11
  srli t1, a1, 21
  or a1, t0, t1
  addi s8, s8, -1
  bnez s8, inner
  add a0, a0, a5
  xor a3, a3, a6
  sub a1, a1, a4
  addi a2, a2, -0x1e7
  xor a4, a4, a0
  add a5, a5, a3
  sw a0, 0(s11)
  sw a3, 4(s11)
  sw a5, 8(s11)
  sw a7, 12(s11)
  addi s9, s9, -1
  beqz s9, finished
  j first

finished:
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
