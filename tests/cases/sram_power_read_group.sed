# 1P clock pin whose read group names the idle state (A_REN low)
s/when : "A_MEN  & !A_WEN & A_REN";/when : "A_MEN  \& !A_WEN \& !A_REN";/
