# rtl/lane/frd_projection.sv: the 16-bit digit path loads kh at steps 1 and
# 2, so the a1 and b1 products can read kh in different cycles.
/^ *if (step\[1\]) begin$/{
N
s/if (step\[1\]) begin\(\n *multiplier <= {1'b0, 8'd0, kh};\)/if (step[1] || step[2]) begin\1/
}
