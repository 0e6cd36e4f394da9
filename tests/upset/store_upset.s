.include "puffin.inc"

# Each pass of the loop stores three registers back to back into a line of its own in RING, so the
# stores queue in both store buffer entries while the bus writes them. With an odd number of
# stores the entries swap places from one pass to the next, and each entry in turn holds the store
# that waits behind the other. The line has never been read, and a store that misses is not
# allocated, so the loads that follow refill it from the memory and read back what the bus wrote.
# Every loaded word is checked and then feeds the next pass, so a store that was lost or written
# wrong shows in the stores after it.
#
# The refill of each pass brings the core into step with the bus clock, so a pass of a fixed length
# would start its stores at the same point of the bus cycle every time, and at some points the bus
# takes the first store before the second arrives. One, two or no nops ahead of the stores, in turn
# from pass to pass, move them over all three core cycles of a bus cycle.
#
# The bus error interrupt is enabled and traps to unexpected_trap, which the reference model never
# reaches.
.equ RING, 0x8000
.equ PASSES, 160
.equ LOOP_BEGUN, 1
.equ LOOP_ENDED, 2

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li t0, MIE_BEIE
  csrw mie, t0
  csrsi mstatus, 8
  li s10, 0xE000
  li s11, RING

  li a0, 0x3C6EF372
  li a1, 0xA54FF53A
  li a2, 0x510E527F
  li a3, 0x9B05688C
  li a4, 0x1F83D9AB
  li a5, 0x5BE0CD19
  li a6, 0x6A09E667
  li a7, 0xBB67AE85
  li s8, 0
  li s9, PASSES
  NOTE ACT_NONE, LOOP_BEGUN

loop:
  add a0, a0, a4
  xori a1, a1, 0x5a1
  slli t0, a2, 7
  srli t1, a2, 25
  or a2, t0, t1
  xor a3, a3, a5
  add a2, a2, a6
  sub a1, a1, a7

  la t3, stores
  slli t5, s8, 2
  sub t3, t3, t5
  jr t3
  nop
  nop
stores:
  sw a0, 0(s11)
  sw a1, 4(s11)
  sw a2, 8(s11)

  lw t0, 0(s11)
  lw t1, 4(s11)
  lw t2, 8(s11)
  bne t0, a0, read_back_wrong
  bne t1, a1, read_back_wrong
  bne t2, a2, read_back_wrong

  xor a4, a4, t1
  add a5, a5, t2
  addi a6, a6, 0x1e5
  add a7, a7, a4
  slli t4, t0, 3
  xor a3, a3, t4
  addi s11, s11, 16

  # s8 counts 0, 1, 2 and around
  addi s8, s8, 1
  xori t5, s8, 3
  seqz t5, t5
  addi t5, t5, -1
  and s8, s8, t5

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

read_back_wrong:
  FAIL 1

unexpected_trap:
  FAIL 999
