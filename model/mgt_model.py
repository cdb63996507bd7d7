"""Reference model of the Sacele-MGT group tables, their lookup and their driver."""

from collections import namedtuple

LINKS = 192
GROUPS = 1024
PTR_WORDS = 256
REC_WORDS = 512
HALFWORDS = 1024
DENSE_ROWS = 64
DENSE_WORDS = 3
COPIES = 4
MASTER = 4
MAX_RECORD_HALFWORDS = 7
N_RUN_DEFAULT = 12
DENSE_MIN_HALFWORDS = 5
SETTLE_CYCLES = 16

FMT_EMPTY = 0
FMT_RUN_LIST = 1
FMT_BITMAP = 2
FMT_DENSE = 3
FORMAT_NAMES = {
    FMT_EMPTY: "empty",
    FMT_RUN_LIST: "run list",
    FMT_BITMAP: "bitmap",
    FMT_DENSE: "dense",
}

PTR_WRITE = 1
REC_WRITE = 2
DENSE_WRITE = 3
READ_PTR = 4
READ_REC = 5
READ_DENSE = 6
CLEAR_ALL = 7
OPCODE_NAMES = {
    PTR_WRITE: "PTR_WRITE",
    REC_WRITE: "REC_WRITE",
    DENSE_WRITE: "DENSE_WRITE",
    READ_PTR: "READ_PTR",
    READ_REC: "READ_REC",
    READ_DENSE: "READ_DENSE",
    CLEAR_ALL: "CLEAR_ALL",
}

SEL_PTR0 = 0
SEL_REC0 = 2
SEL_DENSE0 = 6

MASK16 = (1 << 16) - 1
MASK31 = (1 << 31) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
LINK_MASK = (1 << LINKS) - 1

Lookup = namedtuple("Lookup", "mask err report")
Command = namedtuple("Command", "opcode address wdata")
Record = namedtuple("Record", "fmt payload length")


class TableOverflow(Exception):
    pass


def parity(value):
    return bin(value).count("1") & 1


def command(opcode, address=0, wdata=()):
    words = tuple(wdata) + (0,) * (6 - len(wdata))
    return Command(opcode, address, words)


def command_words(cmd):
    return [cmd.opcode, cmd.address] + list(cmd.wdata)


# Pointer entries

def make_entry(fmt, length=1, address=0):
    """Entry with parity. A length of 8 gives the illegal length field 7."""
    if fmt == FMT_EMPTY and length == 1 and address == 0:
        return 0
    body = (fmt << 13) | ((length - 1) << 10) | address
    return body | (parity(body) << 15)


def entry_fields(entry):
    return (entry >> 13) & 3, ((entry >> 10) & 7) + 1, entry & 1023


def with_parity_halfword(data):
    data &= MASK31
    return data | (parity(data) << 31)


# Record encoding

def halfwords_for_bits(bits):
    return max(1, -(-bits // 31))


def run_list_length(runs):
    return halfwords_for_bits(4 + 16 * runs)


def bitmap_length(leaves):
    return halfwords_for_bits(24 + 8 * leaves)


def runs_of_mask(mask):
    runs = []
    link = 0
    while link < LINKS:
        if (mask >> link) & 1:
            first = link
            while link < LINKS and (mask >> link) & 1:
                link += 1
            runs.append((first, link - 1))
        else:
            link += 1
    return runs


def run_mask(first, last):
    last = min(last, LINKS - 1)
    if first > last:
        return 0
    return ((1 << (last + 1)) - 1) ^ ((1 << first) - 1)


def encode_run_list(runs, count=None):
    """Payload of a run list. count may differ from len(runs) to build odd records."""
    payload = len(runs) if count is None else count
    for index, (first, last) in enumerate(runs):
        payload |= (first | (last << 8)) << (4 + 16 * index)
    return payload


def encode_bitmap(mask, summary=None, leaves=None):
    """Payload and leaf count of a two-level bitmap."""
    if summary is None:
        summary = 0
        leaves = []
        for k in range(24):
            byte = (mask >> (8 * k)) & 0xFF
            if byte:
                summary |= 1 << k
                leaves.append(byte)
    payload = summary
    for index, leaf in enumerate(leaves):
        payload |= leaf << (24 + 8 * index)
    return payload, len(leaves)


def split_payload(payload, length):
    return [(payload >> (31 * j)) & MASK31 for j in range(length)]


def join_payload(halfwords):
    payload = 0
    for j, data in enumerate(halfwords):
        payload |= (data & MASK31) << (31 * j)
    return payload


def decode_run_list(payload, n_run=N_RUN_DEFAULT):
    mask = 0
    for index in range(min(payload & 15, n_run)):
        run = (payload >> (4 + 16 * index)) & MASK16
        mask |= run_mask(run & 0xFF, run >> 8)
    return mask


def decode_bitmap(payload):
    summary = payload & 0xFFFFFF
    mask = 0
    leaf = 0
    for k in range(24):
        if (summary >> k) & 1:
            mask |= ((payload >> (24 + 8 * leaf)) & 0xFF) << (8 * k)
            leaf += 1
    return mask


def choose_record(mask, n_run=N_RUN_DEFAULT):
    """Shortest record for a non-zero mask. A run list wins a tie."""
    bitmap_payload, leaves = encode_bitmap(mask)
    best = Record(FMT_BITMAP, bitmap_payload, bitmap_length(leaves))
    runs = runs_of_mask(mask)
    if len(runs) <= n_run and run_list_length(len(runs)) <= best.length:
        best = Record(FMT_RUN_LIST, encode_run_list(runs), run_list_length(len(runs)))
    return best


# Table image

class TableImage:
    """One copy of the tables as raw words, parity bits included."""

    def __init__(self):
        self.ptr = [0] * PTR_WORDS
        self.rec = [0] * REC_WORDS
        self.dense = [0] * DENSE_ROWS
        self.dense_parity = [0] * DENSE_ROWS

    def clone(self):
        other = TableImage()
        other.ptr = list(self.ptr)
        other.rec = list(self.rec)
        other.dense = list(self.dense)
        other.dense_parity = list(self.dense_parity)
        return other

    def entry(self, group):
        return (self.ptr[group >> 2] >> (16 * (group & 3))) & MASK16

    def halfword(self, index):
        index %= HALFWORDS
        return (self.rec[index >> 1] >> (32 * (index & 1))) & MASK32

    def set_entry(self, group, entry):
        shift = 16 * (group & 3)
        word = self.ptr[group >> 2] & ~(MASK16 << shift)
        self.ptr[group >> 2] = word | (entry << shift)

    def set_halfword(self, index, raw):
        index %= HALFWORDS
        shift = 32 * (index & 1)
        word = self.rec[index >> 1] & ~(MASK32 << shift)
        self.rec[index >> 1] = word | (raw << shift)

    def dense_master_row(self, row):
        return self.dense[row] | (self.dense_parity[row] << LINKS)


def lookup(image, group, n_run=N_RUN_DEFAULT):
    """Mask, err and error report (sel, row) of one lookup in one copy."""
    entry = image.entry(group)
    word = group >> 2
    if parity(entry) or (entry >> 10) & 7 == 7:
        return Lookup(0, 1, (SEL_PTR0 + (word >> 7), word & 127))

    fmt, length, address = entry_fields(entry)
    if fmt == FMT_EMPTY:
        return Lookup(0, 0, None)

    if fmt == FMT_DENSE:
        row = address & 63
        mask = image.dense[row]
        for k in range(DENSE_WORDS):
            bit = (image.dense_parity[row] >> k) & 1
            if parity((mask >> (64 * k)) & MASK64) != bit:
                return Lookup(0, 1, (SEL_DENSE0 + k, row))
        return Lookup(mask, 0, None)

    halfwords = []
    for j in range(length):
        index = (address + j) % HALFWORDS
        raw = image.halfword(index)
        if parity(raw):
            rec_word = index >> 1
            return Lookup(0, 1, (SEL_REC0 + (rec_word & 3), rec_word >> 2))
        halfwords.append(raw)
    payload = join_payload(halfwords)
    if fmt == FMT_RUN_LIST:
        return Lookup(decode_run_list(payload, n_run), 0, None)
    return Lookup(decode_bitmap(payload), 0, None)


# Table controller

class TableController:
    """Master and the four copies as the driver's commands leave them."""

    def __init__(self):
        self.master = TableImage()
        self.copies = [TableImage() for _ in range(COPIES)]
        self.inject = None

    def images(self):
        return self.copies + [self.master]

    def arm_injection(self, target, bits):
        """INJECT: flip parity bits (bit i = entry, half-word or word i) in copy 0..3 or the master (4)."""
        self.inject = (target, bits)

    def _injected(self, opcode):
        if self.inject is None or opcode not in (PTR_WRITE, REC_WRITE, DENSE_WRITE):
            return None, 0
        target, bits = self.inject
        self.inject = None
        return target, bits

    def execute(self, cmd):
        """Runs one command. Reads return RDATA0..RDATA6. Bad commands raise ValueError (SLVERR)."""
        opcode, address, wdata = cmd
        target, bits = self._injected(opcode)
        images = self.images()

        if opcode == PTR_WRITE:
            self._check_address(address, PTR_WORDS)
            word = 0
            for i in range(4):
                body = (wdata[i >> 1] >> (16 * (i & 1))) & 0x7FFF
                word |= (body | (parity(body) << 15)) << (16 * i)
            for index, image in enumerate(images):
                flips = sum(1 << (16 * i + 15) for i in range(4) if index == target and (bits >> i) & 1)
                image.ptr[address] = word ^ flips
            return None

        if opcode == REC_WRITE:
            self._check_address(address, REC_WORDS)
            word = with_parity_halfword(wdata[0]) | (with_parity_halfword(wdata[1]) << 32)
            for index, image in enumerate(images):
                flips = sum(1 << (32 * i + 31) for i in range(2) if index == target and (bits >> i) & 1)
                image.rec[address] = word ^ flips
            return None

        if opcode == DENSE_WRITE:
            self._check_address(address, DENSE_ROWS)
            mask = 0
            for j in range(6):
                mask |= (wdata[j] & MASK32) << (32 * j)
            check = sum(parity((mask >> (64 * k)) & MASK64) << k for k in range(DENSE_WORDS))
            for index, image in enumerate(images):
                image.dense[address] = mask
                image.dense_parity[address] = check ^ (bits & 7 if index == target else 0)
            return None

        if opcode == READ_PTR:
            self._check_address(address, PTR_WORDS)
            word = self.master.ptr[address]
            return [word & MASK32, word >> 32, 0, 0, 0, 0, 0]

        if opcode == READ_REC:
            self._check_address(address, REC_WORDS)
            word = self.master.rec[address]
            return [word & MASK32, word >> 32, 0, 0, 0, 0, 0]

        if opcode == READ_DENSE:
            self._check_address(address, DENSE_ROWS)
            row = self.master.dense_master_row(address)
            return [(row >> (32 * j)) & MASK32 for j in range(7)]

        if opcode == CLEAR_ALL:
            self.master = TableImage()
            self.copies = [TableImage() for _ in range(COPIES)]
            return None

        raise ValueError("opcode %d is not a command" % opcode)

    @staticmethod
    def _check_address(address, words):
        if not 0 <= address < words:
            raise ValueError("address %d out of range" % address)

    def repair(self, table, word):
        """Scrub repair of one word: copy the master word to every copy when its parity is good."""
        if table == "ptr":
            value = self.master.ptr[word]
            good = all(parity((value >> (16 * i)) & MASK16) == 0 for i in range(4))
        elif table == "rec":
            value = self.master.rec[word]
            good = all(parity((value >> (32 * i)) & MASK32) == 0 for i in range(2))
        else:
            row, k = divmod(word, DENSE_WORDS)
            value = (self.master.dense[row] >> (64 * k)) & MASK64
            good = parity(value) == (self.master.dense_parity[row] >> k) & 1
        if not good:
            return False

        for image in self.copies:
            if table == "ptr":
                image.ptr[word] = value
            elif table == "rec":
                image.rec[word] = value
            else:
                image.dense[row] = (image.dense[row] & ~(MASK64 << (64 * k))) | (value << (64 * k))
                bit = (self.master.dense_parity[row] >> k) & 1
                image.dense_parity[row] = (image.dense_parity[row] & ~(1 << k)) | (bit << k)
        return True


# Packer

Placement = namedtuple("Placement", "mask groups record where")


def pack(masks, n_run=N_RUN_DEFAULT, dense_min=DENSE_MIN_HALFWORDS,
         reserve_halfwords=0, reserve_rows=0):
    """Chooses a format and a place for every group of masks (group -> mask).

    Groups with equal masks share one record or dense row. Each distinct mask takes
    its shortest record, run list or bitmap. Masks whose record is dense_min
    half-words or longer go to dense rows, longest first, while rows remain. If the
    other records still need more than the store less reserve_halfwords, further
    masks move to dense rows, longest first. Records are then laid end to end from
    half-word 0 in the order of each mask's lowest group, so none wraps.
    """
    by_mask = {}
    for group in sorted(masks):
        if masks[group]:
            by_mask.setdefault(masks[group], []).append(group)
    records = {mask: choose_record(mask, n_run) for mask in by_mask}
    ranked = sorted(by_mask, key=lambda m: (-records[m].length, by_mask[m][0]))

    rows = DENSE_ROWS - reserve_rows
    dense = set(m for m in ranked if records[m].length >= dense_min)
    dense = set([m for m in ranked if m in dense][:rows])
    needed = sum(records[m].length for m in by_mask if m not in dense)
    room = HALFWORDS - reserve_halfwords
    for mask in ranked:
        if needed <= room or len(dense) >= rows:
            break
        if mask not in dense:
            dense.add(mask)
            needed -= records[mask].length
    if needed > room:
        raise TableOverflow("records need %d half-words, %d available" % (needed, room))

    placements = []
    next_halfword = 0
    next_row = 0
    for mask, groups in by_mask.items():
        if mask in dense:
            placements.append(Placement(mask, groups, Record(FMT_DENSE, 0, 0), next_row))
            next_row += 1
        else:
            placements.append(Placement(mask, groups, records[mask], next_halfword))
            next_halfword += records[mask].length
    return placements


# Driver

Home = namedtuple("Home", "kind where length fmt mask")


def home_entry(home):
    if home.kind == "dense":
        return make_entry(FMT_DENSE, 1, home.where)
    return make_entry(home.fmt, home.length, home.where)


class Driver:
    """Shadow of the master tables, record allocation and the command stream."""

    def __init__(self, n_run=N_RUN_DEFAULT, dense_min=DENSE_MIN_HALFWORDS, noise=None):
        self.n_run = n_run
        self.dense_min = dense_min
        self.noise = noise
        self._reset()

    def _reset(self):
        self.shadow = TableImage()
        self.masks = {}
        self.holder = {}
        self.owners = {}
        self.by_mask = {}
        self.free_halfwords = [True] * HALFWORDS
        self.free_rows = [True] * DENSE_ROWS
        self.pending = ([], [])
        self.dirty_ptr = set()
        self.dirty_rec = set()
        self.dirty_dense = set()

    def halfwords_used(self):
        return self.free_halfwords.count(False)

    def rows_used(self):
        return self.free_rows.count(False)

    # shadow writes

    def _set_entry(self, group, entry):
        self.shadow.set_entry(group, entry)
        self.dirty_ptr.add(group >> 2)

    def _write_record(self, first, payload_halfwords):
        for j, data in enumerate(payload_halfwords):
            index = (first + j) % HALFWORDS
            self.shadow.set_halfword(index, with_parity_halfword(data))
            self.free_halfwords[index] = False
            self.dirty_rec.add(index >> 1)

    def _write_dense(self, row, mask):
        self.shadow.dense[row] = mask
        self.shadow.dense_parity[row] = sum(
            parity((mask >> (64 * k)) & MASK64) << k for k in range(DENSE_WORDS))
        self.free_rows[row] = False
        self.dirty_dense.add(row)

    def _noise(self, bit):
        if self.noise is None:
            return 0
        return self.noise.getrandbits(1) << bit

    def flush(self):
        """Commands for the words written since the last flush, records and dense rows first."""
        commands = []
        for word in sorted(self.dirty_rec):
            raw = self.shadow.rec[word]
            low = (raw & MASK31) | self._noise(31)
            high = ((raw >> 32) & MASK31) | self._noise(31)
            commands.append(command(REC_WRITE, word, (low, high)))
        for row in sorted(self.dirty_dense):
            mask = self.shadow.dense[row]
            commands.append(command(DENSE_WRITE, row, [(mask >> (32 * j)) & MASK32 for j in range(6)]))
        for word in sorted(self.dirty_ptr):
            raw = self.shadow.ptr[word]
            entries = [((raw >> (16 * i)) & 0x7FFF) | self._noise(15) for i in range(4)]
            commands.append(command(PTR_WRITE, word, (entries[0] | (entries[1] << 16),
                                                      entries[2] | (entries[3] << 16))))
        self.dirty_ptr.clear()
        self.dirty_rec.clear()
        self.dirty_dense.clear()
        return commands

    # groups and their homes

    def _attach(self, group, home):
        self.holder[group] = home
        self.owners.setdefault(home, set()).add(group)
        self.masks[group] = home.mask
        self._set_entry(group, home_entry(home))

    def _detach(self, group):
        home = self.holder.pop(group, None)
        if home is None:
            return
        self.owners[home].discard(group)
        if self.owners[home]:
            return
        del self.owners[home]
        if self.by_mask.get(home.mask) == home:
            del self.by_mask[home.mask]
        if home.kind == "rec":
            self.pending[0].extend((home.where + j) % HALFWORDS for j in range(home.length))
        else:
            self.pending[1].append(home.where)

    def place_record(self, groups, record, first, mask=None):
        """Writes a record at a chosen half-word and points groups at it.

        With mask None the record is not offered for sharing, which suits hand-built
        records whose mask only the lookup defines.
        """
        self._write_record(first, split_payload(record.payload, record.length))
        home = Home("rec", first, record.length, record.fmt, mask)
        for group in groups:
            self._attach(group, home)
        if mask is not None:
            self.by_mask[mask] = home
        return home

    def place_dense(self, groups, mask, row):
        self._write_dense(row, mask)
        home = Home("dense", row, 0, FMT_DENSE, mask)
        for group in groups:
            self._attach(group, home)
        self.by_mask[mask] = home
        return home

    def point(self, group, home):
        """Points one more group at a home already written."""
        self._detach(group)
        self._attach(group, home)

    def place_entry(self, group, entry):
        """Raw pointer entry with no record behind it (empty or illegal entries)."""
        self._detach(group)
        self._set_entry(group, entry)
        self.masks[group] = None

    def clear(self):
        self._reset()
        return [command(CLEAR_ALL)]

    def load(self, masks, reserve_halfwords=0, reserve_rows=0):
        """CLEAR_ALL and the writes that load masks (group -> mask)."""
        commands = self.clear()
        placements = pack(masks, self.n_run, self.dense_min, reserve_halfwords, reserve_rows)
        for placement in placements:
            if placement.record.fmt == FMT_DENSE:
                self.place_dense(placement.groups, placement.mask, placement.where)
            else:
                self.place_record(placement.groups, placement.record, placement.where, placement.mask)
        return commands + self.flush()

    def allocate(self, length):
        """First free run of half-words that does not wrap, or None."""
        run = 0
        for index in range(HALFWORDS):
            run = run + 1 if self.free_halfwords[index] else 0
            if run == length:
                return index - length + 1
        return None

    def _new_home(self, mask):
        record = choose_record(mask, self.n_run)
        free_row = self.free_rows.index(True) if True in self.free_rows else None
        if record.length >= self.dense_min and free_row is not None:
            self._write_dense(free_row, mask)
            return Home("dense", free_row, 0, FMT_DENSE, mask)

        first = self.allocate(record.length)
        if first is None and free_row is not None:
            self._write_dense(free_row, mask)
            return Home("dense", free_row, 0, FMT_DENSE, mask)
        if first is None:
            raise TableOverflow("no room for a record of %d half-words" % record.length)
        self._write_record(first, split_payload(record.payload, record.length))
        return Home("rec", first, record.length, record.fmt, mask)

    def update(self, changes):
        """Make-before-break commands for changes (group -> new mask).

        New records and dense rows go only where no pointer refers and nothing is
        pending release, then the pointer words are rewritten. Space the update
        frees stays pending until release(), which the caller must not call sooner
        than SETTLE_CYCLES core cycles after the last pointer write has completed.
        """
        moved = [g for g in sorted(changes) if changes[g] != self.masks.get(g, 0)]

        # new homes, held by a placeholder owner
        for group in moved:
            mask = changes[group]
            if not mask:
                continue
            home = self.by_mask.get(mask)
            if home is None:
                home = self._new_home(mask)
                self.by_mask[mask] = home
            self.owners.setdefault(home, set()).add(("new", group))

        for group in moved:
            self._detach(group)

        # pointer entries
        for group in moved:
            mask = changes[group]
            if not mask:
                self._set_entry(group, 0)
                self.masks[group] = 0
                continue
            home = self.by_mask[mask]
            self.owners[home].discard(("new", group))
            self._attach(group, home)
        return self.flush()

    def release(self):
        halfwords, rows = self.pending
        for index in halfwords:
            self.free_halfwords[index] = True
        for row in rows:
            self.free_rows[row] = True
        self.pending = ([], [])


# Checks

def check_make_before_break(controller, commands, old_masks, new_masks, n_run=N_RUN_DEFAULT):
    """Runs commands one at a time and lists (command index, group) pairs whose
    lookup, after that command, gives neither the old nor the new mask."""
    violations = []
    for index, cmd in enumerate(commands):
        controller.execute(cmd)
        for group in range(GROUPS):
            result = lookup(controller.copies[0], group, n_run)
            allowed = (old_masks.get(group, 0), new_masks.get(group, 0))
            if result.err or result.mask not in allowed:
                violations.append((index, group))
    return violations
