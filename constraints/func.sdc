# Functional mode of lookup_engine (ps, fF)

set core_period 941
set ring_period 4000

# Test pins held in functional operation
set test_value 0

# Port budgets, in ps from the mean clock arrival at the registers
set budget {
    hreq   425
    cpl    375
    rreq   500
    rsp    470
    ring   1600
    rest   500
}

source constraints/common.sdc
