# Scan shift mode of lookup_engine (ps, fF)

set core_period 10000
set ring_period 10000

# Test pins held in scan shift
set test_value 1

# Port budgets, in ps from the mean clock arrival at the registers
set budget {
    hreq   4000
    cpl    4000
    rreq   4000
    rsp    4000
    ring   4000
    rest   4000
}

source constraints/common.sdc
