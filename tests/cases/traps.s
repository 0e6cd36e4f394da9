.include "puffin.inc"

# words with two wrong bits, placed by the bench
.equ BAD_FETCH, 0x3008
.equ BAD_LOAD, 0x4008
.equ BAD_MERGE, 0x4040
.equ BAD_MERGE_2, 0x4044

# the instruction must trap, and the handler resumes at the label after it
.macro EXPECT_TRAP instruction:vararg
  la s11, 9f
  \instruction
  FAIL (\@ + 1000)
9:
.endm

.macro EXPECT_ILLEGAL word
  EXPECT_TRAP .word \word
.endm

.text
.globl _start
_start:
  la t0, trap_handler
  csrw mtvec, t0
  li s10, 0x9000
  li s9, 0
  li s8, 0

  # environment calls and breakpoints, with MIE set and clear around them
  EXPECT_TRAP ecall
  csrr a0, mstatus
  SIG a0
  CHECK a0, 0x1880, 1
  csrsi mstatus, 8
  EXPECT_TRAP ebreak
  csrr a0, mstatus
  SIG a0
  CHECK a0, 0x1888, 2
  csrci mstatus, 8

  # illegal instructions
  EXPECT_ILLEGAL 0x00000000
  EXPECT_ILLEGAL 0xffffffff
  EXPECT_ILLEGAL 0x0000007f
  EXPECT_ILLEGAL 0x00010001
  # csrr a0, 0x7c1 and csrr a0, 0xb03: no such CSR
  EXPECT_ILLEGAL 0x7c102573
  EXPECT_ILLEGAL 0xb0302573
  # csrw misa, mip, cycle, instret, mvendorid, mhartid: read-only
  EXPECT_ILLEGAL 0x30151073
  EXPECT_ILLEGAL 0x34451073
  EXPECT_ILLEGAL 0xc0051073
  EXPECT_ILLEGAL 0xc0251073
  EXPECT_ILLEGAL 0xf1151073
  # csrrs a0, mhartid, a1 writes even with a1 zero; csrrwi zero, misa, 0 writes
  EXPECT_ILLEGAL 0xf145a573
  EXPECT_ILLEGAL 0x30105073
  # sret, uret, SYSTEM funct3 4
  EXPECT_ILLEGAL 0x10200073
  EXPECT_ILLEGAL 0x00200073
  EXPECT_ILLEGAL 0x00004073
  # ld, sd, MISC-MEM funct3 3, branch funct3 2, jalr funct3 1
  EXPECT_ILLEGAL 0x0004b503
  EXPECT_ILLEGAL 0x00a4b023
  EXPECT_ILLEGAL 0x0000300f
  EXPECT_ILLEGAL 0x00b52063
  EXPECT_ILLEGAL 0x00051067
  # sll with funct7 0x20, slli with shamt bit 5, OP funct7 0x02
  EXPECT_ILLEGAL 0x40b51533
  EXPECT_ILLEGAL 0x02051513
  EXPECT_ILLEGAL 0x04b50533
  # reads with no write are legal: csrrsi a0, misa, 0 and csrrs a0, mhartid, zero
  csrrsi a0, misa, 0
  csrrs a0, mhartid, zero
  SIG s9
  CHECK s9, 26, 3

  # misaligned loads and stores, and loads of every width at odd addresses that are legal
  li s0, 0x4000
  EXPECT_TRAP lh a0, 1(s0)
  EXPECT_TRAP lhu a0, 3(s0)
  EXPECT_TRAP lw a0, 1(s0)
  EXPECT_TRAP lw a0, 2(s0)
  EXPECT_TRAP lw a0, 3(s0)
  li a1, 0x5555
  EXPECT_TRAP sh a1, 1(s0)
  EXPECT_TRAP sw a1, 2(s0)
  EXPECT_TRAP sw a1, 3(s0)
  lb a0, 3(s0)
  lbu a1, 1(s0)
  lh a2, 2(s0)
  lw a3, 4(s0)
  SIG a0
  SIG a1
  SIG a2
  SIG a3
  CHECK a3, 0x44556677, 4

  # misaligned jump and branch targets; the link register keeps its value
  li ra, 0x1234
  la t0, landing
  EXPECT_TRAP jalr ra, t0, 2
  EXPECT_TRAP jal ra, . + 6
  EXPECT_TRAP beq zero, zero, . + 6
  bne zero, zero, . + 6
  SIG ra
  CHECK ra, 0x1234, 5

  # fetch fault on a word with two wrong bits; its neighbours in the line run
  li a0, 0
  jal ra, fetch_line
  SIG a0
  CHECK a0, 2, 6
  li t0, BAD_FETCH
  EXPECT_TRAP jalr ra, t0, 0

  # load fault on a word with two wrong bits, after a load of its neighbour
  lw a0, 0(s0)
  SIG a0
  EXPECT_TRAP lw a0, 8(s0)
  EXPECT_TRAP lb a0, 11(s0)
  lw a0, 12(s0)
  SIG a0

  # a trap base with its low bits set still traps to the aligned base
  la t0, other_handler + 3
  csrw mtvec, t0
  csrr a0, mtvec
  SIG a0
  CHECK_ADDRESS a0, other_handler, 7
  EXPECT_TRAP ecall
  la t0, trap_handler
  csrw mtvec, t0
  SIG s7
  CHECK s7, 0x2222, 8

  # external interrupt in the middle of arithmetic
  li t0, MIE_MEIE
  csrw mie, t0
  csrsi mstatus, 8
  ASK ACT_IRQ_LATER, 3
  li a0, 0
  li a1, 1
  li a2, 200
work:
  add a0, a0, a1
  addi a1, a1, 3
  addi a2, a2, -1
  bnez a2, work
1:
  beqz s8, 1b
  SIG a0
  SIG a1
  csrr a3, mstatus
  SIG a3
  CHECK a3, 0x1888, 9

  # bus error interrupt from a byte store into a word with two wrong bits
  li s8, 0
  li t0, MIE_BEIE
  csrw mie, t0
  li t0, BAD_MERGE
  li a0, 0x77
  sb a0, 1(t0)
1:
  beqz s8, 1b
  csrci mstatus, 8

  # the external interrupt is taken ahead of the bus error interrupt
  li s8, 0
  li t0, MIE_MEIE | MIE_BEIE
  csrw mie, t0
  ASK ACT_NONE
  WAIT_IRQ_HIGH
  li t0, BAD_MERGE_2
  li a0, 0x1234
  sh a0, 2(t0)
1:
  csrr t6, mip
  srli t6, t6, MIP_BEIP_SHIFT
  andi t6, t6, 1
  beqz t6, 1b
  csrsi mstatus, 8
1:
  li t0, 2
  bne s8, t0, 1b
  csrci mstatus, 8
  csrw mie, zero
  SIG s9
  CHECK s9, 41, 10

  # a trap right ahead of a load that misses: the refill goes on behind the trap, and the
  # handler's load of another word of the line waits for it, so the line is read once. FENCE.I
  # drains the stores first, so that the refill starts before the trap.
  la t0, refill_handler
  csrw mtvec, t0
  li s1, 0x4200
  fence.i
  j 1f

  # the handler's first word shares the I-cache line of the jump over it
  .balign 16
1:
  j 2f
refill_handler:
  lw a5, 4(s1)
  csrr t0, mepc
  addi t0, t0, 4
  csrw mepc, t0
  mret
  .balign 16
2:
  ecall
  lw a4, 8(s1)
  la t0, trap_handler
  csrw mtvec, t0
  SIG a4
  SIG a5
  CHECK a4, 0x42000008, 11
  CHECK a5, 0x42000004, 12
  REQUEST ACT_CHECK_REFILLS, (0x4200 >> 4), 1
  DONE

# every trap leaves cause, pc, value and status in the signature
trap_handler:
  csrr t0, mcause
  bltz t0, interrupt
  SIG t0
  csrr t1, mepc
  SIG t1
  csrr t1, mtval
  SIG t1
  csrr t1, mstatus
  SIG t1
  addi s9, s9, 1
  csrw mepc, s11
  mret

interrupt:
  SIG t0
  csrr t1, mstatus
  SIG t1
  li t1, 0x8000000b
  bne t0, t1, bus_error_interrupt
  ACK
  addi s8, s8, 1
  mret

bus_error_interrupt:
  csrr t1, MBUSERR
  SIG t1
  csrw MBUSERR, zero
  csrr t1, MBUSERR
  srli t1, t1, 31
  SIG t1
  csrr t1, mip
  SIG t1
  addi s8, s8, 1
  mret

other_handler:
  li s7, 0x2222
  j trap_handler

landing:
  FAIL 20
  FAIL 21

.org 0x3000
fetch_line:
  addi a0, a0, 1
  j 1f
  nop
1:
  addi a0, a0, 1
  ret

.org 0x4000
  .word 0x00112233
  .word 0x44556677
  .word 0x8899aabb
  .word 0xccddeeff
.org 0x4040
  .word 0x11111111
  .word 0x22222222
.org 0x4200
  .word 0x42000000
  .word 0x42000004
  .word 0x42000008
  .word 0x4200000c
