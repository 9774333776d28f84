# ============================================================================
# spi_checks.mk : SPI read sampling time at the pins
# ============================================================================

SPI_READ_OUT      ?= $(BUILD)/sim/spi_read
SPI_READ_NEGATIVE ?= $(BUILD)/sim/spi_read_negative
SPI_DAMAGE        := tests/cases/mutant_spi_read_toggle.sed

.PHONY: sim-spi-read sim-spi-read-negative

ci: sim-spi-read sim-spi-read-negative

sim-spi-read:
	sim/spi_read.sh $(SPI_READ_OUT)

# The damaged slave samples the register up to the 15th rising edge, so
# both reads whose STATUS[2] changes in that window come back wrong
sim-spi-read-negative:
	rm -rf $(SPI_READ_NEGATIVE) && mkdir -p $(SPI_READ_NEGATIVE)/root
	cp -r design.json rtl $(SPI_READ_NEGATIVE)/root/
	sed -i -f $(SPI_DAMAGE) $(SPI_READ_NEGATIVE)/root/rtl/top/frd_spi_slave.sv
	! cmp -s rtl/top/frd_spi_slave.sv $(SPI_READ_NEGATIVE)/root/rtl/top/frd_spi_slave.sv
	tests/expect_fail.sh $(SPI_READ_NEGATIVE)/spi_read.log \
	    "SPI READ FAIL: 2 of 6 reads wrong: frame start, frame end" \
	    sim/spi_read.sh $(SPI_READ_NEGATIVE)/out $(SPI_READ_NEGATIVE)/root
