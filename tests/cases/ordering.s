.include "puffin.inc"

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000

  # a store, then a load of another word of the same absent line
  li s0, 0x5000
  li a0, 0x11111111
  sw a0, 4(s0)
  lw a1, 8(s0)
  lw a2, 4(s0)
  SIG a1
  SIG a2
  CHECK a1, 0x50000008, 1
  CHECK a2, 0x11111111, 2

  # several stores queued ahead of the miss, one of them a byte store
  li s0, 0x5010
  li a0, 0x22222222
  sw a0, 0(s0)
  sw a0, 4(s0)
  li a0, 0x33
  sb a0, 9(s0)
  lw a1, 12(s0)
  lw a2, 8(s0)
  lw a3, 0(s0)
  SIG a1
  SIG a2
  SIG a3
  CHECK a2, 0x50013308, 3

  # a halfword store into an absent line, then a load of the same word
  li s0, 0x5020
  li a0, 0xbeef
  sh a0, 2(s0)
  lw a1, 0(s0)
  SIG a1
  CHECK a1, 0xbeef0000, 4

  # loads of a buffered word right after its store, cached line
  li s0, 0x5030
  lw a0, 0(s0)
  li a1, 0x44444444
  sw a1, 0(s0)
  lw a2, 0(s0)
  addi a1, a1, 1
  sw a1, 4(s0)
  lw a3, 4(s0)
  lw a4, 0(s0)
  SIG a2
  SIG a3
  SIG a4
  CHECK a2, 0x44444444, 5
  CHECK a3, 0x44444445, 6
  li a1, 0x5a
  sb a1, 1(s0)
  lbu a2, 1(s0)
  lw a3, 0(s0)
  SIG a2
  SIG a3
  CHECK a3, 0x44445a44, 7
  li a1, 0x1234
  sh a1, 6(s0)
  lh a2, 6(s0)
  sw a2, 8(s0)
  lw a3, 8(s0)
  add a4, a3, a3
  SIG a4
  CHECK a4, 0x2468, 8

  # back-to-back stores and loads to one word
  li a1, 1
  sw a1, 12(s0)
  lw a2, 12(s0)
  addi a2, a2, 1
  sw a2, 12(s0)
  lw a2, 12(s0)
  addi a2, a2, 1
  sw a2, 12(s0)
  lw a2, 12(s0)
  SIG a2
  CHECK a2, 3, 9

  # store, FENCE.I, jump to the stored code
  jal ra, patch
  SIG a0
  CHECK a0, 1, 10
  la t0, patch
  li t1, 0x00200513
  sw t1, 0(t0)
  fence.i
  jal ra, patch
  SIG a0
  CHECK a0, 2, 11
  li t1, 0x0030
  sh t1, 2(t0)
  fence.i
  jal ra, patch
  SIG a0
  CHECK a0, 3, 12
  la t0, patch_far
  li t1, 0x00700513
  sw t1, 0(t0)
  fence.i
  jal ra, patch_far
  SIG a0
  CHECK a0, 7, 13

  # a store hits line A, the next load misses on line B of the same set, another load follows
  li s1, 0xa100
  li s2, 0xb100
  li s3, 0xc100
  li s4, 0x0a0a0a0a
  lw a0, 0(s1)
  lw a0, 0(s3)
  sw s4, 0(s1)
  lw a1, 0(s2)
  lw a2, 4(s2)
  lw a3, 0(s1)
  lw a4, 0(s2)
  SIG a1
  SIG a2
  SIG a3
  SIG a4
  CHECK a1, 0xb1000000, 14
  CHECK a3, 0x0a0a0a0a, 15
  CHECK a4, 0xb1000000, 16

  # the same with A touched last before the store, and with a byte store
  li s1, 0xa200
  li s2, 0xb200
  li s3, 0xc200
  lw a0, 0(s3)
  lw a0, 0(s1)
  sw s4, 0(s1)
  lw a1, 0(s2)
  lw a2, 0(s2)
  lw a3, 0(s1)
  lw a4, 0(s3)
  SIG a1
  SIG a2
  SIG a3
  SIG a4
  CHECK a2, 0xb2000000, 17
  CHECK a3, 0x0a0a0a0a, 18
  li s1, 0xa300
  li s2, 0xb300
  li s3, 0xc300
  lw a0, 0(s1)
  lw a0, 0(s3)
  li a0, 0x5b
  sb a0, 0(s1)
  lw a1, 0(s2)
  lw a2, 12(s2)
  lw a3, 0(s1)
  lw a4, 0(s2)
  lw a5, 0(s3)
  SIG a1
  SIG a2
  SIG a3
  SIG a4
  SIG a5
  CHECK a3, 0xa300005b, 19
  CHECK a4, 0xb3000000, 20

  # the replacing line again after both have left the cache
  li s1, 0xa100
  li s2, 0xb100
  li s3, 0xd100
  li s5, 0xe100
  lw a0, 0(s3)
  lw a0, 0(s5)
  lw a1, 0(s1)
  lw a2, 0(s2)
  SIG a1
  SIG a2
  CHECK a1, 0x0a0a0a0a, 21
  CHECK a2, 0xb1000000, 22

  # every address is cached, and the space repeats every 1 MB
  li s0, 0x3f000
  li s1, 0xfff3f000
  li s2, 0x0013f000
  lw a0, 0(s0)
  lw a1, 4(s1)
  li a3, 0x77
  sw a3, 8(s2)
  lw a2, 8(s0)
  lw a4, 12(s1)
  SIG a1
  SIG a2
  CHECK a2, 0x77, 23
  REQUEST ACT_CHECK_REFILLS, (0x3f000 >> 4), 1

  # the third of three stores waits in C3 for the store buffer, which holds one load in WB and
  # the next one in MEM; each returns its own word of the pair. The second pass runs from the
  # I-cache, so that the stores retire back to back.
  li s0, 0x5000
  li s1, 0x5100
  li t0, 2
  li a0, 0x66666666
1:
  lw a1, 0(s0)
  sw a0, 0(s1)
  sw a0, 4(s1)
  sw a0, 8(s1)
  nop
  nop
  lw a1, 0(s0)
  lw a2, 4(s0)
  addi t0, t0, -1
  bnez t0, 1b
  SIG a1
  SIG a2
  CHECK a1, 0x50000000, 24
  CHECK a2, 0x11111111, 25
  DONE

unexpected_trap:
  FAIL 999

.balign 16
patch:
  li a0, 1
  ret

.org 0x2000
patch_far:
  li a0, 5
  ret

# each word of these lines holds its own address
.macro LINE base
  .word \base
  .word \base + 4
  .word \base + 8
  .word \base + 12
.endm

.org 0x5000
  LINE 0x50000000
  LINE 0x50010000
  LINE 0x50020000
  LINE 0x50030000
.org 0xa100
  LINE 0xa1000000
.org 0xa200
  LINE 0xa2000000
.org 0xa300
  LINE 0xa3000000
.org 0xb100
  LINE 0xb1000000
.org 0xb200
  LINE 0xb2000000
.org 0xb300
  LINE 0xb3000000
.org 0xc100
  LINE 0xc1000000
.org 0xc200
  LINE 0xc2000000
.org 0xc300
  LINE 0xc3000000
.org 0xd100
  LINE 0xd1000000
.org 0xe100
  LINE 0xe1000000
