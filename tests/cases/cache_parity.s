.include "puffin.inc"

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000

  # run the request routine once so that it sits in the I-cache
  li a0, ACT_NONE
  jal ra, request

  # the next I-cache refill word gets a parity error; the code after the call starts a new line
  li a0, ACT_INJECT_FILL | (1 << 8)
  .balign 16
  nop
  nop
  nop
  jal ra, request
  li a1, 11
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  SIG a1
  CHECK a1, 19, 1
  li a0, ACT_CHECK_COUNTERS
  jal ra, request

  # the next D-cache refill word gets a parity error; the load reads word 0 of a new line
  li a0, ACT_INJECT_FILL | (2 << 8)
  jal ra, request
  li s0, 0x5000
  lw a1, 0(s0)
  lw a2, 4(s0)
  lw a3, 0(s0)
  SIG a1
  SIG a2
  SIG a3
  CHECK a1, 0x50000000, 2
  CHECK a3, 0x50000000, 3
  li a0, ACT_CHECK_COUNTERS
  jal ra, request
  li a0, ACT_CHECK_REFILLS | ((0x5000 >> 4) << 8) | (2 << 6)
  jal ra, request

  # both caches armed at once
  li a0, ACT_INJECT_FILL | (3 << 8)
  jal ra, request
  j far_code
far_return:
  li s0, 0x5010
  lw a1, 0(s0)
  SIG a1
  CHECK a1, 0x50010000, 4
  li a0, ACT_CHECK_COUNTERS
  jal ra, request
  li a0, ACT_CHECK_REFILLS | ((0x5010 >> 4) << 8) | (2 << 6)
  jal ra, request

  # an upset while a D-cache refill is partly delivered; the replayed load reads the new refill.
  # The bench holds the injection's last bit until the refill starts.
  REQUEST ACT_HELD_GROUP, (0x6000 >> 4), 0
  li s0, 0x6000
  lw a1, 12(s0)
  SIG a1
  CHECK a1, 0x6000000c, 5
  REQUEST ACT_HELD_GROUP, (0x6010 >> 4), 1
  li s0, 0x6010
  lw a1, 8(s0)
  SIG a1
  CHECK a1, 0x60010008, 6
  REQUEST ACT_HELD_GROUP, (0x6020 >> 4), 2
  li s0, 0x6020
  lw a1, 4(s0)
  lw a2, 12(s0)
  SIG a1
  SIG a2
  CHECK a2, 0x6002000c, 7
  REQUEST ACT_HELD_GROUP, (0x6030 >> 4), 3
  li s0, 0x6030
  lw a1, 0(s0)
  SIG a1
  CHECK a1, 0x60030000, 8

  # the same where the refill replaces a valid line, whose old words must not be read
  REQUEST ACT_HELD_GROUP, (0x4000 >> 4), 0
  li s0, 0x4000
  lw a1, 12(s0)
  SIG a1
  CHECK a1, 0x4000000c, 11

  # the same during an I-cache refill
  REQUEST ACT_HELD_GROUP, (0x3000 >> 4), 1
  jal ra, held_code
  SIG a1
  CHECK a1, 0x3333, 9
  li a0, ACT_CHECK_COUNTERS
  jal ra, request
  DONE

unexpected_trap:
  FAIL 999

# a0: the request argument
request:
  li t6, CMD_REQUEST << 24
  or t6, t6, a0
  sw t6, MAILBOX(zero)
  WAIT_IRQ_HIGH
  ACK
  ret

.org 0x2000
far_code:
  li a1, 21
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  addi a1, a1, 1
  SIG a1
  CHECK a1, 28, 10
  j far_return

.org 0x3000
held_code:
  li a1, 0x3000
  addi a1, a1, 0x333
  ret

.macro LINE base
  .word \base
  .word \base + 4
  .word \base + 8
  .word \base + 12
.endm

.org 0x4000
  LINE 0x40000000
.org 0x5000
  LINE 0x50000000
  LINE 0x50010000
.org 0x6000
  LINE 0x60000000
  LINE 0x60010000
  LINE 0x60020000
  LINE 0x60030000
