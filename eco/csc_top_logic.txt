# Release 1.1 logic of csc_top, for mapping onto spare cells with flow/eco_map.py
#
# Statements, one a line, with # starting a comment:
#
#   part NAME                       starts a part of the change, which the mapper can leave out (--skip NAME)
#   register NAME INSTANCE          a register's state (Q), or a vector of them with INSTANCE written as
#                                   name[0..4]$_DFF_P_ or name[24,49]$_DFF_P_, lowest bit first
#   define NAME = EXPRESSION        a name for an expression, usable in every later expression. Expressions are
#                                   Python over the registers (vectors are unsigned numbers) with ones(x) for
#                                   the count of set bits.
#   signal NAME = EXPRESSION cone INSTANCE...
#                                   an existing net, found by its function in the fan-in cone of the D pins of
#                                   the instances given
#   net NAME INSTANCE:PIN           the net now on a pin. The proofs take it as a free input.
#   assume EXPRESSION after ENTRY   a property of the registers that the proofs of the targets may rely on. The
#                                   mapper proves that it holds on the next state whenever it or ENTRY holds now.
#   target OWNER PIN = EXPRESSION   what a pin must see once the change is made, over the registers, named nets
#                                   and new flops (a flop's name stands for its QN). OWNER is a new cell or an
#                                   instance. Every variant is proven against every target on its own edits.
#   variant NAME                    one way of building the part. The mapper takes the variant with the fewest
#                                   spare cells (tie-high cells included) whose signals exist in the polarity
#                                   it asks for.
#   cell NAME KIND PIN=SOURCE...    a new cell on a spare of KIND (the spare table's kinds). Its output is NAME.
#                                   A flop gives its QN and only D is named.
#   drive INSTANCE PIN SOURCE       an existing pin taken off its net and put on SOURCE
#   move INSTANCE PIN LEVEL         every load of the net on INSTANCE PIN moved onto a spare tie of LEVEL (0 or 1)
#
# A SOURCE is a signal (NAME true, !NAME inverted), a named net, a new cell, INSTANCE:PIN for the net now on that
# pin, or a tie (0 or 1) taken from the nearest spare group.

part overflow

# registers of the BIST controller
register log_count    u_bist.log_count[0..4]$_DFF_P_
register report_fail  u_bist.report_mid[24,49,74,99,124,149,174,199]$_DFF_P_
register running      u_bist.running$_DFFE_PP_
register start        u_regs.bist_start$_DFF_P_
register reset_n      u_reset.bist_rst_n$_DFF_P_
register index_high   u_bist.read_index_q[4]$_DFF_P_

define reports = ones(report_fail) if running else 0
define log_sum = log_count + reports
define cleared = not reset_n or (start and not running)

# log_count saturates at 16, and a core reset clears it.
assume log_count <= 16 after not reset_n

# existing signals
signal clear = cleared  cone u_bist.log_count[0..4]$_DFF_P_
signal below16 = not cleared and log_sum < 16  cone u_bist.log_count[0..4]$_DFF_P_
signal sum0 = log_sum & 1  cone u_bist.log_count[0..4]$_DFF_P_
signal sum1 = log_sum >> 1 & 1  cone u_bist.log_count[0..4]$_DFF_P_
signal sum2 = log_sum >> 2 & 1  cone u_bist.log_count[0..4]$_DFF_P_
signal carry3 = log_count % 8 + reports >= 8  cone u_bist.log_count[0..4]$_DFF_P_
signal count3 = log_count >> 3 & 1  cone u_bist.log_count[0..4]$_DFF_P_
signal count_full = log_count >= 16  cone u_bist.log_count[0..4]$_DFF_P_
signal status_select = not index_high  cone u_bist.read_word[3]$_DFF_P_

net old_bit3 u_bist.read_word[3]$_DFF_P_:D

# The flop takes the inverse of the next state, so its QN is log_overflow itself and the read path needs no
# inverter. The present D of read_word[3] is 0 whenever read_index_q[4] is 0.
target overflow D = not (not cleared and (overflow or log_sum > 16))
target u_bist.read_word[3]$_DFF_P_ D = old_bit3 or (not index_high and overflow)

# Synthesis folded log_sum > 16 into the next state of log_count, so drop is built from the sum bits. With
# log_sum >= 16 the sum is above 16 when one of its low three bits is set, or when it is 24: log_count is 16 and
# all eight slices report, which sets carry3. count_over stands for that last case in every state of log_count,
# reachable or not, so the new logic equals the RTL's in every state and equivalence needs no reachability.
variant any_count
cell overflow       flop   D=overflow_d
cell count_over     ao22   A1=count_full A2=carry3 B1=count_full B2=count3
cell low_clear      nor2   A=sum0 B=sum2
cell middle_clear   nor2   A=sum1 B=count_over
cell drop           aoi21  A1=low_clear A2=middle_clear B=below16
cell overflow_d     oai21  A1=overflow A2=drop B=!clear
cell status_bit3    ao22   A1=old_bit3 A2=old_bit3 B1=status_select B2=overflow
drive u_bist.read_word[3]$_DFF_P_ D status_bit3

# ID[7:0] goes from 0x01 to 0x02, each bit having a tie cell of its own.
part revision
move u_regs.u_revision.u_bit0 H 0
move u_regs.u_revision.u_bit1 L 1
