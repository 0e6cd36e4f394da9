.include "puffin.inc"

# every data word holds its own address with TAG on top, and every function returns its own
# address with CODE on top
.equ TAG, 0x0D000000
.equ CODE, 0x0C000000
.equ STORE_LINE, 0x8000
.equ BURST_LINES, 0xA000
.equ FETCH_LINES, 0x4000
.equ TRAFFIC_LINE, 0xB000
.equ STORE_SYNC, 0xC400
.equ BURST_SYNC, 0xC800
.equ FETCH_SYNC, 0xCC00
.equ STORE_STEPS, 8
.equ BURST_STEPS, 16
.equ FETCH_STEPS, 20
.equ CARRIED_STEPS, 12
.equ STREAM_LOADS, 40
.equ WRITE_SYNC, 0xD000
.equ WRITE_STEPS, 9
.equ WRITE_VALUE, 0x5a3
.equ BODY_BYTES, 128

# every register but the link, the body's own (t1, t2, a1) and the loop's (s1, s10, s11)
.equ CHECKED_REGISTERS, 0xf3fff53c

.macro WORDS first, count
  .set address, \first
  .rept \count
  .word TAG + address
  .set address, address + 4
  .endr
.endm

.macro FUNCTION address
  lui a1, %hi(CODE + \address)
  addi a1, a1, %lo(CODE + \address)
  ret
  nop
.endm

# The body's address goes through ra, so that no register under test changes between calls.
# One injection into register s11, in the write cycle found by the sweep (delay 1), a cycle before
# it (delay 2) or before the read ahead of the write (delay 3), with the next sync line from s1
.macro WRITE_CYCLE_STEP delay
  slli t2, s11, 8
  add t2, t2, s1
  ASK_WITH ACT_WRITE_CYCLE_REG | (\delay << 6), t2
  WAIT_IRQ_HIGH
  ACK
  li t1, WRITE_SYNC
  slli t2, s1, 4
  add t1, t1, t2
  addi s1, s1, 1
  la ra, write_bodies
  slli t2, s11, 7
  add ra, ra, t2
  jalr ra, 0(ra)
  SIG a1
  SIG t2
  CHECK a1, WRITE_VALUE, 17
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000

  # the stored line and the lines of the load stream are cached first
  li s0, STORE_LINE
  li t0, STORE_LINE + 16 + 4 * STREAM_LOADS
  mv t1, s0
1:
  lw t2, 0(t1)
  addi t1, t1, 16
  blt t1, t0, 1b

  # a recovery while a retired store hit waits in the write buffer behind a stream of loads.
  # The first pass brings the body into the I-cache, and the bench moves the flush by steps.
  li s2, 0x13570000
  li t1, STORE_SYNC + 16 * STORE_STEPS
  jal ra, store_body
  SIG a1
  CHECK a1, 0x13570000, 1
  li s1, 0
store_step:
  ASK_WITH ACT_BUFFERED_STORE, s1
  WAIT_IRQ_HIGH
  ACK
  addi s2, s2, 1
  slli t1, s1, 4
  li t0, STORE_SYNC
  add t1, t1, t0
  jal ra, store_body
  SIG a1
  beq a1, s2, 5f
  FAIL 2
5:
  addi s1, s1, 1
  li t0, STORE_STEPS
  blt s1, t0, store_step

  # the word is stored once more and read back
  li a0, 0x2468ace0
  sw a0, 0(s0)
  lw a1, 0(s0)
  lw a2, 16(s0)
  SIG a1
  SIG a2
  CHECK a1, 0x2468ace0, 3
  CHECK a2, TAG + STORE_LINE + 16, 4

  # a flush swept over the cycle in which the bus unit takes a refill burst; the next refill
  # follows at once, so that words of the first burst cannot hide in it
  li t1, BURST_SYNC + 16 * BURST_STEPS
  li t0, BURST_LINES + 32 * BURST_STEPS
  jal ra, burst_body
  SIG a1
  SIG a2
  CHECK a1, TAG + BURST_LINES + 32 * BURST_STEPS + 12, 5
  li s1, 0
burst_step:
  ASK_WITH ACT_FLUSH_BURST, s1
  WAIT_IRQ_HIGH
  ACK
  slli t1, s1, 4
  li t0, BURST_SYNC
  add t1, t1, t0
  slli t0, s1, 5
  li t2, BURST_LINES
  add t0, t0, t2
  jal ra, burst_body
  SIG a1
  SIG a2
  li t5, TAG + 12
  add t5, t5, t0
  beq a1, t5, 5f
  FAIL 6
5:
  li t5, TAG + 20
  add t5, t5, t0
  beq a2, t5, 5f
  FAIL 7
5:
  addi s1, s1, 1
  li t0, BURST_STEPS
  blt s1, t0, burst_step

  # the same for I-cache bursts, with a call of an absent line and then of the next one, asked
  # for with the delay field set. The pairs lie 64 bytes apart, so that no fetch past a return
  # reaches the next pair.
  li t1, FETCH_SYNC + 16 * FETCH_STEPS
  li t0, FETCH_LINES + 64 * FETCH_STEPS
  jal ra, fetch_body
  SIG a2
  SIG a1
  CHECK a2, CODE + FETCH_LINES + 64 * FETCH_STEPS, 10
  li s1, 0
fetch_step:
  ASK_WITH ACT_FLUSH_BURST | (1 << 6), s1
  WAIT_IRQ_HIGH
  ACK
  slli t1, s1, 4
  li t0, FETCH_SYNC
  add t1, t1, t0
  slli t0, s1, 6
  li t2, FETCH_LINES
  add t0, t0, t2
  jal ra, fetch_body
  SIG a2
  SIG a1
  li t5, CODE
  add t5, t5, t0
  beq a2, t5, 5f
  FAIL 11
5:
  addi t5, t5, 16
  beq a1, t5, 5f
  FAIL 12
5:
  addi s1, s1, 1
  li t0, FETCH_STEPS
  blt s1, t0, fetch_step

  # an upset of each register that carries its parity, and of each source of such a register,
  # while loads, a load user, calls and returns pass; no stores in the loop
  li s4, TRAFFIC_LINE
  li s1, 0
carried_step:
  ASK_WITH ACT_CARRIED_GROUP, s1
1:
  lw a0, 0(s4)
  lw a1, 4(s4)
  add a2, a0, a1
  jal ra, traffic_call
  xor a4, a2, a3
  lw a5, 12(s4)
  sub a6, a5, a4
  csrr t6, mip
  srli t6, t6, MIP_MEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  ACK
  SIG a2
  SIG a4
  SIG a6
  CHECK a2, 2 * TAG + 2 * TRAFFIC_LINE + 4, 8
  CHECK a6, (TAG + TRAFFIC_LINE + 12) - ((2 * TAG + 2 * TRAFFIC_LINE + 4) ^ (TAG + TRAFFIC_LINE + 9)), 9
  addi s1, s1, 1
  li t0, CARRIED_STEPS
  blt s1, t0, carried_step

  # an injection into x19 swept over the cycle in which a retirement writes it
  li t1, WRITE_SYNC + 16 * WRITE_STEPS
  la t0, write_bodies + 19 * BODY_BYTES
  jalr ra, 0(t0)
  SIG a1
  CHECK a1, WRITE_VALUE, 14
  li s1, 0
write_step:
  li t0, 19 << 8
  add t0, t0, s1
  ASK_WITH ACT_WRITE_CYCLE_REG, t0
  WAIT_IRQ_HIGH
  ACK
  slli t1, s1, 4
  li t0, WRITE_SYNC
  add t1, t1, t0
  la t0, write_bodies + 19 * BODY_BYTES
  jalr ra, 0(t0)
  SIG a1
  CHECK a1, WRITE_VALUE, 15
  addi s1, s1, 1
  li t0, WRITE_STEPS
  blt s1, t0, write_step

  # then every other register at the cycle found: before the read ahead of the write, a cycle
  # before the write, which overwrites the injection, and in the write cycle
  li s1, WRITE_STEPS + 1
  li s11, 1
register_step:
  li t0, CHECKED_REGISTERS
  srl t0, t0, s11
  andi t0, t0, 1
  beqz t0, register_next
  li t1, WRITE_SYNC
  slli t2, s1, 4
  add t1, t1, t2
  addi s1, s1, 1
  la ra, write_bodies
  slli t2, s11, 7
  add ra, ra, t2
  jalr ra, 0(ra)
  CHECK a1, WRITE_VALUE, 16
  WRITE_CYCLE_STEP 3
  WRITE_CYCLE_STEP 2
  WRITE_CYCLE_STEP 1
register_next:
  addi s11, s11, 1
  li t0, 32
  blt s11, t0, register_step

  # the bench answers once it has finished with the steps before
  REQUEST ACT_NONE
  REQUEST ACT_CHECK_COUNTERS
  DONE

unexpected_trap:
  FAIL 999

# t1: an absent line, whose refill puts what follows in step with the bus clock. An access held
# in MEM during that refill would make every load after it read the arrays again, so three
# instructions that skip the D-cache come first and the loads run one a cycle.
store_body:
  lw t2, 0(t1)
  nop
  nop
  nop
  sw s2, 0(s0)
  .set offset, 16
  .rept STREAM_LOADS
  lw t3, offset(s0)
  .set offset, offset + 4
  .endr
  lw a1, 0(s0)
  ret

# t1 as above; t0: two absent lines, read one right after the other
burst_body:
  lw t2, 0(t1)
  lw a1, 12(t0)
  lw a2, 20(t0)
  ret

# t1 as above; t0: two functions in absent lines, whose refill waits for that of t1
fetch_body:
  mv s5, ra
  lw t2, 0(t1)
  jalr ra, 0(t0)
  mv a2, a1
  jalr ra, 16(t0)
  mv ra, s5
  ret

# t1 as above. The first add reads the register while it is held, right before the first write.
# The second add is the first reader past the forwarding window, so it reads the register file in
# the cycle after that write, and the second write clears any later injection. Every body has the
# same timing and alignment.
.macro WRITE_BODY number
  .balign BODY_BYTES
  lw t2, 0(t1)
  nop
  nop
  nop
  add t2, x\number, zero
  li x\number, WRITE_VALUE
  nop
  nop
  nop
  nop
  nop
  nop
  add a1, x\number, zero
  .rept 12
  nop
  .endr
  li x\number, 0
  ret
.endm

  .balign BODY_BYTES
write_bodies:
  .altmacro
  .set number, 0
  .rept 32
  WRITE_BODY %number
  .set number, number + 1
  .endr
  .noaltmacro

traffic_call:
  lw a3, 8(s4)
  addi a3, a3, 1
  ret

.org FETCH_LINES
  .set address, FETCH_LINES
  .rept FETCH_STEPS + 1
  .org address
  FUNCTION address
  FUNCTION address + 16
  .set address, address + 64
  .endr
.org STORE_LINE
  WORDS STORE_LINE, 4 + STREAM_LOADS
.org BURST_LINES
  WORDS BURST_LINES, 8 * (BURST_STEPS + 1)
.org TRAFFIC_LINE
  WORDS TRAFFIC_LINE, 4
