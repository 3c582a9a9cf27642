# UNIT TESTBENCHES
# Each unit's own bench: the front end (stream ingress, bitstream buffer, init table and
# start-code scanner), the header parser, the back end (checkpoint and line store,
# dispatcher, NAL ends and tracker) and the engine (bin decoder, context window, range
# check and whole engine). The parser, back-end, buffer and engine scripts also run a
# falsified expectation or a broken copy that must fail; unit-broken (tests/unit/broken.sh)
# does the same for the ingress, the init table and the scanner.
UNIT_BUILD = $(abspath $(BUILD))/unit

.PHONY: unit unit-front unit-parser unit-back unit-engine unit-broken

unit: unit-front unit-parser unit-back unit-engine unit-broken

unit-front:
	$(MAKE) --no-print-directory -C tests/unit/front BUILD=$(UNIT_BUILD)/front

unit-parser:
	sh tests/unit/parser/run.sh $(UNIT_BUILD)/parser

unit-back:
	sh tests/unit/back/run.sh $(UNIT_BUILD)/back

unit-engine:
	sh tests/unit/engine/run.sh $(UNIT_BUILD)/engine

unit-broken:
	sh tests/unit/broken.sh $(UNIT_BUILD)
