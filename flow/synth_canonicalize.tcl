# State registers keep their RTL encoding. Recoded state machines leave registers without a partner in
# the RTL, and the register-by-register comparison with the RTL then fails on them and on their fanout.
setattr -set fsm_encoding {"none"} w:*
