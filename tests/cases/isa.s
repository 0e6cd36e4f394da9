.include "puffin.inc"

.macro TEST_RR op, a, b, expected
  li a0, \a
  li a1, \b
  \op a2, a0, a1
  SIG a2
  CHECK a2, \expected, (\@ + 1)
.endm

.macro TEST_RI op, a, immediate, expected
  li a0, \a
  \op a2, a0, \immediate
  SIG a2
  CHECK a2, \expected, (\@ + 1)
.endm

.macro TEST_LOAD op, offset, expected
  \op a2, \offset(s0)
  SIG a2
  CHECK a2, \expected, (\@ + 1)
.endm

# a2 ends 1 when the branch falls through
.macro TEST_BRANCH op, a, b, taken
  li a0, \a
  li a1, \b
  li a2, 0
  \op a0, a1, 3f
  li a2, 1
3:
  SIG a2
  CHECK a2, (1 - \taken), (\@ + 1)
.endm

# mcycle and minstret around an empty body and around a body, in the bench's result words
.macro MEASURE body, slot
  csrr t0, mcycle
  csrr t1, minstret
  csrr t2, mcycle
  csrr t3, minstret
  csrr t4, mcycle
  csrr t5, minstret
  \body
  csrr a6, mcycle
  csrr a7, minstret
  sub t2, t2, t0
  sub t3, t3, t1
  sw t2, (\slot + 0)(s11)
  sw t3, (\slot + 4)(s11)
  sub a6, a6, t4
  sub a7, a7, t5
  sw a6, (\slot + 8)(s11)
  sw a7, (\slot + 12)(s11)
.endm

# bodies whose cycle counts the timing rules give
.macro MULTIPLY_BODY
  .irp register, a0, a1, a2, a3, a4, a5, s2, s3, a0, a1, a2, a3, a4, a5, s2, s3
  mul \register, s6, s7
  .endr
.endm

.macro DIVIDE_BODY
  div a0, s6, s7
  divu a1, s6, s7
  rem a2, s6, s7
  remu a3, s6, s7
.endm

.macro LOAD_USE_BODY
  .rept 8
  lw a0, 0(s0)
  add a1, a0, a0
  .endr
.endm

.macro LOAD_GAP_BODY
  .rept 8
  lw a0, 4(s0)
  addi a2, a2, 1
  add a1, a0, a0
  .endr
.endm

.macro JUMP_BODY
  .rept 8
  j 1f
1:
  .endr
.endm

.macro BRANCH_BODY
  .rept 8
  beq zero, zero, 1f
  nop
1:
  .endr
.endm

.text
.globl _start
_start:
  la t0, unexpected_trap
  csrw mtvec, t0
  li s10, 0x9000
  la s0, data

  # retirement and cycle counts, measured on the second pass with the code cached
  li s1, 2
counters:
  csrr a0, minstret
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  csrr a1, minstret
  csrr a3, mcycle
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  nop
  csrr a4, mcycle
  addi s1, s1, -1
  bnez s1, counters
  sub a2, a1, a0
  SIG a2
  CHECK a2, 11, 1
  sub a5, a4, a3
  li t0, RESULT
  sw a5, 0x30(t0)
  csrw mcycle, zero
  csrr a5, mcycle
  sw a5, 0x34(t0)

  # minstret writes replace the count of the writing instruction
  li a0, 1000
  csrw minstret, a0
  csrr a1, minstret
  csrr a2, minstret
  SIG a1
  SIG a2
  CHECK a1, 1000, 2
  CHECK a2, 1001, 3
  csrr a0, minstret
  csrr a1, instret
  sub a2, a1, a0
  CHECK a2, 1, 4
  li a0, 5
  csrw minstreth, a0
  csrr a1, minstreth
  csrr a2, instreth
  SIG a1
  CHECK a1, 5, 5
  CHECK a2, 5, 6
  csrw minstreth, zero
  csrw mcycleh, zero
  csrr a1, cycleh
  csrr a2, cycle
  csrr a3, mcycleh
  sw a1, 0x38(t0)
  sw a2, 0x3C(t0)
  sw a3, 0x40(t0)

  # multiply, divide, load-use and taken-jump costs, measured on the second pass
  la s0, data
  li s11, RESULT
  li s6, 0x12345678
  li s7, 0x3ff
  li s9, 2
timing:
  MEASURE MULTIPLY_BODY, 128
  MEASURE DIVIDE_BODY, 144
  MEASURE LOAD_USE_BODY, 160
  MEASURE LOAD_GAP_BODY, 176
  MEASURE JUMP_BODY, 192
  MEASURE BRANCH_BODY, 208
  addi s9, s9, -1
  bnez s9, timing

  la s0, data

  # register-register and immediate operations
  TEST_RR add, 0x00000000, 0x00000000, 0x00000000
  TEST_RR add, 0x00000001, 0x00000001, 0x00000002
  TEST_RR add, 0xffffffff, 0x00000001, 0x00000000
  TEST_RR add, 0x80000000, 0xffffffff, 0x7fffffff
  TEST_RR add, 0x12345678, 0x9abcdef0, 0xacf13568
  TEST_RR add, 0xfffffff9, 0x00000003, 0xfffffffc
  TEST_RR add, 0x00000003, 0x0000001f, 0x00000022
  TEST_RR add, 0x87654321, 0x00000024, 0x87654345
  TEST_RR sub, 0x00000000, 0x00000000, 0x00000000
  TEST_RR sub, 0x00000001, 0x00000001, 0x00000000
  TEST_RR sub, 0xffffffff, 0x00000001, 0xfffffffe
  TEST_RR sub, 0x80000000, 0xffffffff, 0x80000001
  TEST_RR sub, 0x12345678, 0x9abcdef0, 0x77777788
  TEST_RR sub, 0xfffffff9, 0x00000003, 0xfffffff6
  TEST_RR sub, 0x00000003, 0x0000001f, 0xffffffe4
  TEST_RR sub, 0x87654321, 0x00000024, 0x876542fd
  TEST_RR sll, 0x00000000, 0x00000000, 0x00000000
  TEST_RR sll, 0x00000001, 0x00000001, 0x00000002
  TEST_RR sll, 0xffffffff, 0x00000001, 0xfffffffe
  TEST_RR sll, 0x80000000, 0xffffffff, 0x00000000
  TEST_RR sll, 0x12345678, 0x9abcdef0, 0x56780000
  TEST_RR sll, 0xfffffff9, 0x00000003, 0xffffffc8
  TEST_RR sll, 0x00000003, 0x0000001f, 0x80000000
  TEST_RR sll, 0x87654321, 0x00000024, 0x76543210
  TEST_RR slt, 0x00000000, 0x00000000, 0x00000000
  TEST_RR slt, 0x00000001, 0x00000001, 0x00000000
  TEST_RR slt, 0xffffffff, 0x00000001, 0x00000001
  TEST_RR slt, 0x80000000, 0xffffffff, 0x00000001
  TEST_RR slt, 0x12345678, 0x9abcdef0, 0x00000000
  TEST_RR slt, 0xfffffff9, 0x00000003, 0x00000001
  TEST_RR slt, 0x00000003, 0x0000001f, 0x00000001
  TEST_RR slt, 0x87654321, 0x00000024, 0x00000001
  TEST_RR sltu, 0x00000000, 0x00000000, 0x00000000
  TEST_RR sltu, 0x00000001, 0x00000001, 0x00000000
  TEST_RR sltu, 0xffffffff, 0x00000001, 0x00000000
  TEST_RR sltu, 0x80000000, 0xffffffff, 0x00000001
  TEST_RR sltu, 0x12345678, 0x9abcdef0, 0x00000001
  TEST_RR sltu, 0xfffffff9, 0x00000003, 0x00000000
  TEST_RR sltu, 0x00000003, 0x0000001f, 0x00000001
  TEST_RR sltu, 0x87654321, 0x00000024, 0x00000000
  TEST_RR xor, 0x00000000, 0x00000000, 0x00000000
  TEST_RR xor, 0x00000001, 0x00000001, 0x00000000
  TEST_RR xor, 0xffffffff, 0x00000001, 0xfffffffe
  TEST_RR xor, 0x80000000, 0xffffffff, 0x7fffffff
  TEST_RR xor, 0x12345678, 0x9abcdef0, 0x88888888
  TEST_RR xor, 0xfffffff9, 0x00000003, 0xfffffffa
  TEST_RR xor, 0x00000003, 0x0000001f, 0x0000001c
  TEST_RR xor, 0x87654321, 0x00000024, 0x87654305
  TEST_RR srl, 0x00000000, 0x00000000, 0x00000000
  TEST_RR srl, 0x00000001, 0x00000001, 0x00000000
  TEST_RR srl, 0xffffffff, 0x00000001, 0x7fffffff
  TEST_RR srl, 0x80000000, 0xffffffff, 0x00000001
  TEST_RR srl, 0x12345678, 0x9abcdef0, 0x00001234
  TEST_RR srl, 0xfffffff9, 0x00000003, 0x1fffffff
  TEST_RR srl, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR srl, 0x87654321, 0x00000024, 0x08765432
  TEST_RR sra, 0x00000000, 0x00000000, 0x00000000
  TEST_RR sra, 0x00000001, 0x00000001, 0x00000000
  TEST_RR sra, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR sra, 0x80000000, 0xffffffff, 0xffffffff
  TEST_RR sra, 0x12345678, 0x9abcdef0, 0x00001234
  TEST_RR sra, 0xfffffff9, 0x00000003, 0xffffffff
  TEST_RR sra, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR sra, 0x87654321, 0x00000024, 0xf8765432
  TEST_RR or, 0x00000000, 0x00000000, 0x00000000
  TEST_RR or, 0x00000001, 0x00000001, 0x00000001
  TEST_RR or, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR or, 0x80000000, 0xffffffff, 0xffffffff
  TEST_RR or, 0x12345678, 0x9abcdef0, 0x9abcdef8
  TEST_RR or, 0xfffffff9, 0x00000003, 0xfffffffb
  TEST_RR or, 0x00000003, 0x0000001f, 0x0000001f
  TEST_RR or, 0x87654321, 0x00000024, 0x87654325
  TEST_RR and, 0x00000000, 0x00000000, 0x00000000
  TEST_RR and, 0x00000001, 0x00000001, 0x00000001
  TEST_RR and, 0xffffffff, 0x00000001, 0x00000001
  TEST_RR and, 0x80000000, 0xffffffff, 0x80000000
  TEST_RR and, 0x12345678, 0x9abcdef0, 0x12345670
  TEST_RR and, 0xfffffff9, 0x00000003, 0x00000001
  TEST_RR and, 0x00000003, 0x0000001f, 0x00000003
  TEST_RR and, 0x87654321, 0x00000024, 0x00000020

  TEST_RR mul, 0x00000000, 0x00000000, 0x00000000
  TEST_RR mul, 0x00000001, 0x00000001, 0x00000001
  TEST_RR mul, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR mul, 0x80000000, 0xffffffff, 0x80000000
  TEST_RR mul, 0x7fffffff, 0x00000001, 0x7fffffff
  TEST_RR mul, 0x12345678, 0x9abcdef0, 0x242d2080
  TEST_RR mul, 0xfffffff9, 0x00000003, 0xffffffeb
  TEST_RR mul, 0x00000007, 0xfffffffd, 0xffffffeb
  TEST_RR mul, 0xdeadbeef, 0x00000000, 0x00000000
  TEST_RR mul, 0x80000000, 0x80000000, 0x00000000
  TEST_RR mul, 0x00000003, 0x0000001f, 0x0000005d
  TEST_RR mul, 0x87654321, 0x00000024, 0x0a3d70a4

  TEST_RR mulh, 0x00000000, 0x00000000, 0x00000000
  TEST_RR mulh, 0x00000001, 0x00000001, 0x00000000
  TEST_RR mulh, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR mulh, 0x80000000, 0xffffffff, 0x00000000
  TEST_RR mulh, 0x7fffffff, 0x00000001, 0x00000000
  TEST_RR mulh, 0x12345678, 0x9abcdef0, 0xf8cc93d6
  TEST_RR mulh, 0xfffffff9, 0x00000003, 0xffffffff
  TEST_RR mulh, 0x00000007, 0xfffffffd, 0xffffffff
  TEST_RR mulh, 0xdeadbeef, 0x00000000, 0x00000000
  TEST_RR mulh, 0x80000000, 0x80000000, 0x40000000
  TEST_RR mulh, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR mulh, 0x87654321, 0x00000024, 0xffffffef

  TEST_RR mulhsu, 0x00000000, 0x00000000, 0x00000000
  TEST_RR mulhsu, 0x00000001, 0x00000001, 0x00000000
  TEST_RR mulhsu, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR mulhsu, 0x80000000, 0xffffffff, 0x80000000
  TEST_RR mulhsu, 0x7fffffff, 0x00000001, 0x00000000
  TEST_RR mulhsu, 0x12345678, 0x9abcdef0, 0x0b00ea4e
  TEST_RR mulhsu, 0xfffffff9, 0x00000003, 0xffffffff
  TEST_RR mulhsu, 0x00000007, 0xfffffffd, 0x00000006
  TEST_RR mulhsu, 0xdeadbeef, 0x00000000, 0x00000000
  TEST_RR mulhsu, 0x80000000, 0x80000000, 0xc0000000
  TEST_RR mulhsu, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR mulhsu, 0x87654321, 0x00000024, 0xffffffef

  TEST_RR mulhu, 0x00000000, 0x00000000, 0x00000000
  TEST_RR mulhu, 0x00000001, 0x00000001, 0x00000000
  TEST_RR mulhu, 0xffffffff, 0x00000001, 0x00000000
  TEST_RR mulhu, 0x80000000, 0xffffffff, 0x7fffffff
  TEST_RR mulhu, 0x7fffffff, 0x00000001, 0x00000000
  TEST_RR mulhu, 0x12345678, 0x9abcdef0, 0x0b00ea4e
  TEST_RR mulhu, 0xfffffff9, 0x00000003, 0x00000002
  TEST_RR mulhu, 0x00000007, 0xfffffffd, 0x00000006
  TEST_RR mulhu, 0xdeadbeef, 0x00000000, 0x00000000
  TEST_RR mulhu, 0x80000000, 0x80000000, 0x40000000
  TEST_RR mulhu, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR mulhu, 0x87654321, 0x00000024, 0x00000013

  TEST_RR div, 0x00000000, 0x00000000, 0xffffffff
  TEST_RR div, 0x00000001, 0x00000001, 0x00000001
  TEST_RR div, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR div, 0x80000000, 0xffffffff, 0x80000000
  TEST_RR div, 0x7fffffff, 0x00000001, 0x7fffffff
  TEST_RR div, 0x12345678, 0x9abcdef0, 0x00000000
  TEST_RR div, 0xfffffff9, 0x00000003, 0xfffffffe
  TEST_RR div, 0x00000007, 0xfffffffd, 0xfffffffe
  TEST_RR div, 0xdeadbeef, 0x00000000, 0xffffffff
  TEST_RR div, 0x80000000, 0x80000000, 0x00000001
  TEST_RR div, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR div, 0x87654321, 0x00000024, 0xfca65e50

  TEST_RR divu, 0x00000000, 0x00000000, 0xffffffff
  TEST_RR divu, 0x00000001, 0x00000001, 0x00000001
  TEST_RR divu, 0xffffffff, 0x00000001, 0xffffffff
  TEST_RR divu, 0x80000000, 0xffffffff, 0x00000000
  TEST_RR divu, 0x7fffffff, 0x00000001, 0x7fffffff
  TEST_RR divu, 0x12345678, 0x9abcdef0, 0x00000000
  TEST_RR divu, 0xfffffff9, 0x00000003, 0x55555553
  TEST_RR divu, 0x00000007, 0xfffffffd, 0x00000000
  TEST_RR divu, 0xdeadbeef, 0x00000000, 0xffffffff
  TEST_RR divu, 0x80000000, 0x80000000, 0x00000001
  TEST_RR divu, 0x00000003, 0x0000001f, 0x00000000
  TEST_RR divu, 0x87654321, 0x00000024, 0x03c2d016

  TEST_RR rem, 0x00000000, 0x00000000, 0x00000000
  TEST_RR rem, 0x00000001, 0x00000001, 0x00000000
  TEST_RR rem, 0xffffffff, 0x00000001, 0x00000000
  TEST_RR rem, 0x80000000, 0xffffffff, 0x00000000
  TEST_RR rem, 0x7fffffff, 0x00000001, 0x00000000
  TEST_RR rem, 0x12345678, 0x9abcdef0, 0x12345678
  TEST_RR rem, 0xfffffff9, 0x00000003, 0xffffffff
  TEST_RR rem, 0x00000007, 0xfffffffd, 0x00000001
  TEST_RR rem, 0xdeadbeef, 0x00000000, 0xdeadbeef
  TEST_RR rem, 0x80000000, 0x80000000, 0x00000000
  TEST_RR rem, 0x00000003, 0x0000001f, 0x00000003
  TEST_RR rem, 0x87654321, 0x00000024, 0xffffffe1

  TEST_RR remu, 0x00000000, 0x00000000, 0x00000000
  TEST_RR remu, 0x00000001, 0x00000001, 0x00000000
  TEST_RR remu, 0xffffffff, 0x00000001, 0x00000000
  TEST_RR remu, 0x80000000, 0xffffffff, 0x80000000
  TEST_RR remu, 0x7fffffff, 0x00000001, 0x00000000
  TEST_RR remu, 0x12345678, 0x9abcdef0, 0x12345678
  TEST_RR remu, 0xfffffff9, 0x00000003, 0x00000000
  TEST_RR remu, 0x00000007, 0xfffffffd, 0x00000007
  TEST_RR remu, 0xdeadbeef, 0x00000000, 0xdeadbeef
  TEST_RR remu, 0x80000000, 0x80000000, 0x00000000
  TEST_RR remu, 0x00000003, 0x0000001f, 0x00000003
  TEST_RR remu, 0x87654321, 0x00000024, 0x00000009

  TEST_RI addi, 0x00000000, 0, 0x00000000
  TEST_RI addi, 0xffffffff, 1, 0x00000000
  TEST_RI addi, 0x7fffffff, 2047, 0x800007fe
  TEST_RI addi, 0x80000000, -2048, 0x7ffff800
  TEST_RI addi, 0x12345678, -1, 0x12345677
  TEST_RI addi, 0x00000005, -5, 0x00000000
  TEST_RI slti, 0x00000000, 0, 0x00000000
  TEST_RI slti, 0xffffffff, 1, 0x00000001
  TEST_RI slti, 0x7fffffff, 2047, 0x00000000
  TEST_RI slti, 0x80000000, -2048, 0x00000001
  TEST_RI slti, 0x12345678, -1, 0x00000000
  TEST_RI slti, 0x00000005, -5, 0x00000000
  TEST_RI sltiu, 0x00000000, 0, 0x00000000
  TEST_RI sltiu, 0xffffffff, 1, 0x00000000
  TEST_RI sltiu, 0x7fffffff, 2047, 0x00000000
  TEST_RI sltiu, 0x80000000, -2048, 0x00000001
  TEST_RI sltiu, 0x12345678, -1, 0x00000001
  TEST_RI sltiu, 0x00000005, -5, 0x00000001
  TEST_RI xori, 0x00000000, 0, 0x00000000
  TEST_RI xori, 0xffffffff, 1, 0xfffffffe
  TEST_RI xori, 0x7fffffff, 2047, 0x7ffff800
  TEST_RI xori, 0x80000000, -2048, 0x7ffff800
  TEST_RI xori, 0x12345678, -1, 0xedcba987
  TEST_RI xori, 0x00000005, -5, 0xfffffffe
  TEST_RI ori, 0x00000000, 0, 0x00000000
  TEST_RI ori, 0xffffffff, 1, 0xffffffff
  TEST_RI ori, 0x7fffffff, 2047, 0x7fffffff
  TEST_RI ori, 0x80000000, -2048, 0xfffff800
  TEST_RI ori, 0x12345678, -1, 0xffffffff
  TEST_RI ori, 0x00000005, -5, 0xffffffff
  TEST_RI andi, 0x00000000, 0, 0x00000000
  TEST_RI andi, 0xffffffff, 1, 0x00000001
  TEST_RI andi, 0x7fffffff, 2047, 0x000007ff
  TEST_RI andi, 0x80000000, -2048, 0x80000000
  TEST_RI andi, 0x12345678, -1, 0x12345678
  TEST_RI andi, 0x00000005, -5, 0x00000001

  TEST_RI slli, 0x80000001, 0, 0x80000001
  TEST_RI slli, 0x80000001, 1, 0x00000002
  TEST_RI slli, 0x80000001, 31, 0x80000000
  TEST_RI slli, 0xf0f0f0f0, 16, 0xf0f00000
  TEST_RI srli, 0x80000001, 0, 0x80000001
  TEST_RI srli, 0x80000001, 1, 0x40000000
  TEST_RI srli, 0x80000001, 31, 0x00000001
  TEST_RI srli, 0xf0f0f0f0, 16, 0x0000f0f0
  TEST_RI srai, 0x80000001, 0, 0x80000001
  TEST_RI srai, 0x80000001, 1, 0xc0000000
  TEST_RI srai, 0x80000001, 31, 0xffffffff
  TEST_RI srai, 0xf0f0f0f0, 16, 0xfffff0f0

  # upper immediates
  lui a2, 0x12345
  SIG a2
  CHECK a2, 0x12345000, 10
  lui a2, 0xfffff
  CHECK a2, 0xfffff000, 11
auipc_here:
  auipc a2, 0x12345
  la t4, auipc_here
  li t3, 0x12345000
  add t4, t4, t3
  beq a2, t4, 3f
  FAIL 12
3:
  auipc a2, 0
  SIG a2

  # x0 stays zero
  addi x0, x0, 5
  lui x0, 0x12345
  lw x0, 0(s0)
  SIG x0
  CHECK x0, 0, 13

  # loads of every width and offset
  TEST_LOAD lb, 0, 0xffffffbb
  TEST_LOAD lb, 1, 0xffffffaa
  TEST_LOAD lb, 2, 0xffffff99
  TEST_LOAD lb, 3, 0xffffff88
  TEST_LOAD lbu, 0, 0xbb
  TEST_LOAD lbu, 1, 0xaa
  TEST_LOAD lbu, 2, 0x99
  TEST_LOAD lbu, 3, 0x88
  TEST_LOAD lh, 0, 0xffffaabb
  TEST_LOAD lh, 2, 0xffff8899
  TEST_LOAD lhu, 0, 0xaabb
  TEST_LOAD lhu, 2, 0x8899
  TEST_LOAD lw, 0, 0x8899aabb
  TEST_LOAD lb, 4, 0xffffff80
  TEST_LOAD lb, 5, 0x7f
  TEST_LOAD lb, 6, 0xffffffff
  TEST_LOAD lb, 7, 0
  TEST_LOAD lh, 4, 0x7f80
  TEST_LOAD lh, 6, 0xff
  TEST_LOAD lhu, 6, 0xff
  TEST_LOAD lw, 4, 0x00ff7f80
  addi s1, s0, 8
  lw a2, -4(s1)
  CHECK a2, 0x00ff7f80, 14

  # stores of every width and offset, read back
  li a0, 0x01020304
  sw a0, 16(s0)
  TEST_LOAD lw, 16, 0x01020304
  li a0, 0xaa
  sb a0, 17(s0)
  TEST_LOAD lw, 16, 0x0102aa04
  li a0, 0xbeef
  sh a0, 18(s0)
  TEST_LOAD lw, 16, 0xbeefaa04
  li a0, 0x12345655
  sb a0, 19(s0)
  TEST_LOAD lw, 16, 0x55efaa04
  li a0, 0x1234
  sh a0, 16(s0)
  TEST_LOAD lw, 16, 0x55ef1234
  sb zero, 16(s0)
  TEST_LOAD lw, 16, 0x55ef1200
  TEST_LOAD lhu, 18, 0x55ef
  li a0, 0xcafe0001
  sw a0, -4(s1)
  TEST_LOAD lw, 4, 0xcafe0001

  # branches taken and not taken, both directions
  TEST_BRANCH beq, 5, 5, 1
  TEST_BRANCH beq, 5, 6, 0
  TEST_BRANCH bne, 5, 6, 1
  TEST_BRANCH bne, 5, 5, 0
  TEST_BRANCH blt, -1, 1, 1
  TEST_BRANCH blt, 1, -1, 0
  TEST_BRANCH blt, 3, 3, 0
  TEST_BRANCH bge, 1, -1, 1
  TEST_BRANCH bge, 3, 3, 1
  TEST_BRANCH bge, -1, 1, 0
  TEST_BRANCH bltu, 1, -1, 1
  TEST_BRANCH bltu, -1, 1, 0
  TEST_BRANCH bltu, 3, 3, 0
  TEST_BRANCH bgeu, -1, 1, 1
  TEST_BRANCH bgeu, 3, 3, 1
  TEST_BRANCH bgeu, 1, -1, 0
  li a0, 0
  li a1, 7
1:
  addi a0, a0, 3
  addi a1, a1, -1
  bgtz a1, 1b
  SIG a0
  CHECK a0, 21, 15
  li a1, -5
1:
  addi a1, a1, 1
  bltu a1, a0, 2f
  j 1b
2:
  SIG a1
  CHECK a1, 0, 16

  # jumps and their links
  li a4, 0
  jal ra, jal_target
jal_return:
  SIG a3
  CHECK_ADDRESS a3, jal_link, 17
  la t0, jalr_target + 1
  jalr ra, t0, 0
jalr_return:
  la t0, jalr_target - 8
  jalr ra, t0, 8
  la t0, self_target
  jalr t0, t0, 0
jalr_self:
  CHECK_ADDRESS t0, jalr_self, 18
  j after_jumps
jal_target:
  CHECK_ADDRESS ra, jal_return, 19
  jalr a3, ra, 0
jal_link:
jalr_target:
  addi a4, a4, 1
  ret
self_target:
  addi a4, a4, 1
  jr t0
after_jumps:
  SIG a4
  CHECK a4, 3, 20

  # forwarding and load-use distances
  li a0, 1
  add a0, a0, a0
  add a0, a0, a0
  add a0, a0, a0
  add a0, a0, a0
  add a0, a0, a0
  SIG a0
  CHECK a0, 32, 21
  lw a1, 0(s0)
  add a2, a1, a1
  SIG a2
  lw a1, 4(s0)
  nop
  add a2, a1, a1
  SIG a2
  lw a1, 0(s0)
  nop
  nop
  add a2, a1, a1
  SIG a2
  lw a1, 4(s0)
  nop
  nop
  nop
  add a2, a1, a1
  SIG a2
  lw a1, 0(s0)
  sw a1, 20(s0)
  lw a2, 20(s0)
  SIG a2
  CHECK a2, 0x8899aabb, 22
  addi s1, s0, 8
  lw a1, 0(s1)
  lw a2, 0(a1)
  SIG a2
  CHECK a2, 0x8899aabb, 28
  li a0, 7
  li a1, 6
  mul a3, a0, a1
  add a4, a3, a3
  SIG a4
  CHECK a4, 84, 23
  div a3, a4, a1
  add a4, a3, a0
  SIG a4
  CHECK a4, 21, 24
  mul a3, a0, a1
  div a5, a3, a0
  rem a6, a3, a5
  SIG a5
  SIG a6
  CHECK a5, 6, 25
  li a0, 11
  addi a1, a0, 1
  nop
  nop
  nop
  nop
  add a2, a1, a0
  addi a3, a0, 2
  nop
  nop
  nop
  nop
  nop
  add a4, a3, a3
  SIG a2
  SIG a4
  CHECK a2, 23, 26
  CHECK a4, 26, 27

  # CSR instructions on mscratch
  li a0, 0x12345678
  csrrw a1, mscratch, a0
  SIG a1
  CHECK a1, 0, 30
  li a0, 0x0000ff00
  csrrs a1, mscratch, a0
  CHECK a1, 0x12345678, 31
  li a0, 0x00000078
  csrrc a1, mscratch, a0
  CHECK a1, 0x1234ff78, 32
  csrrwi a1, mscratch, 0x15
  CHECK a1, 0x1234ff00, 33
  csrrsi a1, mscratch, 0x0a
  CHECK a1, 0x15, 34
  csrrci a1, mscratch, 0x11
  CHECK a1, 0x1f, 35
  csrrs a1, mscratch, zero
  CHECK a1, 0x0e, 36
  csrrci a1, mscratch, 0
  CHECK a1, 0x0e, 37
  csrr a1, mscratch
  SIG a1

  # identification and machine state CSRs
  csrr a1, misa
  SIG a1
  CHECK a1, 0x40001100, 40
  csrr a1, mvendorid
  CHECK a1, 0, 41
  csrr a1, marchid
  CHECK a1, 0, 42
  csrr a1, mimpid
  CHECK a1, 0, 43
  csrr a1, mhartid
  CHECK a1, 0, 44
  csrr a1, mstatus
  SIG a1
  CHECK a1, 0x1800, 45
  li a0, 0xffffff77
  csrw mstatus, a0
  csrr a1, mstatus
  CHECK a1, 0x1800, 46
  li a0, 0x88
  csrs mstatus, a0
  csrr a1, mstatus
  CHECK a1, 0x1888, 47
  csrw mstatus, zero
  csrr a1, mie
  CHECK a1, 0, 48
  li a0, -1
  csrw mie, a0
  csrr a1, mie
  SIG a1
  CHECK a1, 0x10800, 49
  csrw mie, zero
  csrr a1, mtvec
  CHECK_ADDRESS a1, unexpected_trap, 50
  csrw mtvec, a0
  csrr a1, mtvec
  CHECK a1, 0xfffffffc, 51
  la a0, unexpected_trap + 3
  csrw mtvec, a0
  li a0, 0x12345677
  csrw mepc, a0
  csrr a1, mepc
  CHECK a1, 0x12345674, 52
  li a0, 0x8000000b
  csrw mcause, a0
  csrr a1, mcause
  CHECK a1, 0x8000000b, 53
  li a0, 5
  csrw mcause, a0
  csrr a1, mcause
  CHECK a1, 5, 54
  li a0, 0xdeadbeef
  csrw mtval, a0
  csrr a1, mtval
  CHECK a1, 0xdeadbeef, 55
  csrr a1, MBUSERR
  CHECK a1, 0, 56
  csrw MBUSERR, zero
  csrr a1, MBUSERR
  CHECK a1, 0, 57
  csrr a1, mip
  SIG a1
  CHECK a1, 0, 58

  # fences
  fence
  fence rw, rw
  fence.i
  li a0, 0x600d
  SIG a0
  DONE

unexpected_trap:
  FAIL 999

.org 0x8000
data:
  .word 0x8899aabb
  .word 0x00ff7f80
  .word 0x00008000
  .word 0
  .word 0
  .word 0
